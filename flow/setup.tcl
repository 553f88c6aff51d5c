set settings flow/config.tcl
if {[info exists ::env(FLOW_CONFIG)]} {
  set settings $::env(FLOW_CONFIG)
}
source $settings
set_thread_count $thread_count

# LIBRARIES
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavour $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# UNITS
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# STAGE DATABASES
proc stage_path {stage extension} {
  return $::build_dir/$stage/$::design.$extension
}

# Each mode reads the constraints into a mode of its own and is timed as a scene of its
# own at the slow corner, so that repairs see every mode at once.
proc read_constraints {modes} {
  foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    foreach file $::sdc_files {
      read_sdc -mode $mode $file
    }
  }
  set libraries [lmap library [get_libs *] {get_name $library}]
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries
  }
}

proc open_stage {stage modes} {
  read_db [stage_path $stage odb]
  read_constraints $modes
  source $::rc_script
  set_dont_use $::dont_use
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
}

# Every supply pin must sit on a supply net of its own kind
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are unconnected"
  }
}
