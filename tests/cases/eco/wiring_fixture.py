#!/usr/bin/env python3

import argparse
from pathlib import Path

# A release and revision DEF pair in the router's form, with the ECO's lists. The nets carry
# names from the real layout, so that the wiring cases run on it too.
HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fragment_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 20000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 * ) ;
END SPECIALNETS
"""

CLOCK = r"""    - _017336_ ( g_state\[0\].u_collar.u_read_gate.u_cell GCLK ) ( clkbuf_0__017336_ A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 TAPER ( 2816 8588 ) RECT ( 8 -12 40 12 )
      NEW M2 TAPER ( 2556 8577 ) RECT ( 5 -9 23 9 )
      NEW M6 ( 2559 8584 ) ( 2814 * )
      NEW M5 ( 2814 8584 ) ( * 8588 )
      NEW M3 ( 2816 8588 ) ( * 8594 )
      NEW M2 TAPER ( 2816 8594 ) ( 2821 * )
      NEW M5 ( 2814 8584 ) VIA56
      NEW M4 ( 2814 8588 ) VIA45
      NEW M2 ( 2816 8594 ) VIA23_1_3_36_36
      NEW M1 TAPER ( 2821 8594 ) VIA12 ;
    - clknet_0__017336_ ( clkbuf_0__017336_ Y ) ( u_ahb_slave.hrdata\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 3024 8640 ) ( * 9720 )
      NEW M2 ( 3024 9720 ) ( 3456 * )
      NEW M2 ( 3024 8640 ) VIA23
      NEW M2 ( 3024 9720 ) VIA23 ;
"""

SIGNAL = r"""    - _000001_ ( _052767_ A ) ( u_fcs_inserter.mac_end_byte\[0\]$_DFF_P_ QN ) ( u_fcs_inserter.mac_start\[0\]$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 18087 11898 ) RECT ( 5 -9 23 9 )
      NEW M4 ( 17590 11900 ) ( 18087 * )
      NEW M3 ( 18087 11898 ) ( * 11900 )
      NEW M3 ( 17590 11891 ) ( * 11900 )
      NEW M3 ( 18087 11900 ) VIA34
      NEW M2 ( 18087 11898 ) VIA23
      NEW M1 ( 17590 11891 ) VIA12 ;
"""

# The gate _059946_ is removed, so its output net goes too, and its input net keeps its other load.
RELEASE_ECO_NETS = r"""    - _024108_ ( _059946_ A1 ) ( _059944_ Y ) ( _055995_ B ) + USE SIGNAL
      + ROUTED M2 ( 6300 16875 ) ( 6480 * )
      NEW M2 ( 6480 16875 ) ( 6912 * )
      NEW M1 ( 6300 16875 ) VIA12
      NEW M1 ( 6912 16875 ) VIA12 ;
    - _024110_ ( _059946_ Y ) ( u_ahb_slave.hrdata\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6372 16848 ) ( 6588 * )
      NEW M1 ( 6372 16848 ) VIA12 ;
"""

REVISION_ECO_NETS = r"""    - _024108_ ( _059944_ Y ) ( _055995_ B ) + USE SIGNAL
      + ROUTED M2 ( 6480 16875 ) ( 6912 * )
      NEW M1 ( 6480 16875 ) VIA12
      NEW M1 ( 6912 16875 ) VIA12 ;
    - eco__024110_ ( eco__059946_ Y ) ( u_ahb_slave.hrdata\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6444 16821 ) ( 6588 * )
      NEW M1 ( 6444 16821 ) VIA12 ;
"""

LEF = """VERSION 5.8 ;
MACRO OA21x2_ASAP7_75t_L
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN A2
    DIRECTION INPUT ;
  END A2
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END OA21x2_ASAP7_75t_L
END LIBRARY
"""


def write_def(path, nets):
    count = sum(line.lstrip().startswith("- ") for line in nets.splitlines())
    path.write_text(HEADER + f"NETS {count} ;\n" + nets + "END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    folder = Path(parser.parse_args().folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "release.def", CLOCK + SIGNAL + RELEASE_ECO_NETS)
    write_def(folder / "revision.def", CLOCK + SIGNAL + REVISION_ECO_NETS)
    (folder / "nets.txt").write_text("_024108_\neco__024110_\n")
    (folder / "cells_removed.txt").write_text("_059946_ OA21x2_ASAP7_75t_L\n")
    (folder / "cells.lef").write_text(LEF)


if __name__ == "__main__":
    main()
