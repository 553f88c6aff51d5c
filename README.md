# Fragment engine

The transmit fragmentation engine of one 400GbE tester port. A pacer names one of 128 streams, and the engine cuts the stream's next IPv4 fragment out of a template payload, puts the stream's patched header in front of it, appends the FCS and sends the frame to the MAC, one 64-byte beat per core clock (576 Gb/s). Software loads the template store, the stream headers and the stream state over a 32-bit AHB-Lite slave. The block is one flat ASAP7 layout at 1.125 GHz, with 22 SRAM macros, 16 scan chains and a March C- memory BIST. The tester chip places eight copies. Revision 1.1 adds one function, a write that clears the frame count, as an ECO on the released layout. The 1.25 GHz grade (release 1.2) is revision 1.1 laid out again with the core clock at 0.800 ns, in the same slot, for the chip's faster bin. Release 1.3 is the grade laid out once more with spare cells spread over the block, so that a later fix can be made in metal alone; it is the grade's tape-out base. Release 1.4 is that first fix, revision 1.4: the BIST result in `STATUS`, made in metal alone on release 1.3's final layout. Release 1.5 is the compact derivative: revision 1.5 laid out afresh at 1.125 GHz in a 3:2 outline of 42,966 um2, 15.4% below release 1.0's die, with spare cells, for a derivative chip whose eight ports must fit into less area. Revision 1.5 is revision 1.4 with the bridge acknowledging a template or header access one core cycle later, so that a core reset can no longer lose a write that ends with OKAY.

![Final layout of revision 1.1: template store in the north band, header store in the south band, state macros on the west edge](runs/fragment_engine_1_1.png)

## Targets and results

### Release 1.5: the compact derivative

Release 1.5 is revision 1.5's function laid out afresh at release 1.0's clocks and port budgets in a 3:2 outline of at most 43,000 um2, with spare cells as in release 1.3 (`make compact-gds`, notes in the specification's sections *Revision 1.5* and *The compact derivative (release 1.5)*, and the records [runs/r43_release_1_5.rst](runs/r43_release_1_5.rst) and [runs/r52_revision_1_5.rst](runs/r52_revision_1_5.rst)). Revision 1.5 is revision 1.4 with one change in the configuration bridge: a template or header access is acknowledged one core cycle later, at the edge at which the collar takes the write, so that a core reset can no longer lose a write whose response is OKAY (`eco/revision_1_5.patch`, `ID` 0x4645_0105). The floorplan and flow are those that R43's trials and five layouts decided for revision 1.4, whose layout (final DEF `2e141abf...a3ed4ba7`) was released at `27387af` and builds there. Revision 1.5's figures come from R52, the whole sign-off of its final layout (final DEF `3596977c...`) with `signoff/fragment_engine_compact.toml` at commit `0a81a85` (**SIGNOFF PASS**, 29 checks passed, figures recorded); R53, the own checks, the write race bench, the bad inputs, the hand-off read-back, the worst paths, the port budget reference and the floorplan trial on the same layout; R54, the released layouts rebuilt unchanged; R55, the release run at `2e65a0c`, the release commit; and R56, CI on a clean clone of the same commit. Later commits change only documents and run records. A whole `make signoff` from a clean checkout was not run for revision 1.5 (R50 did it for revision 1.4's layout). Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

![Final layout of release 1.5: template store in the north band with a fence for each bank in its channels, header store in the south band, state macros on the west edge](runs/fragment_engine_compact.png)

| Target | Limit | Result (release 1.5) | Result (release 1.1, the same clock) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, shift and bist at the slow, typical and fast corners; `--release` PASS | PASS (R52, 29 passed); release run R55 PASS, 31 passed, faults 4 of 4, record 28 of 28 | PASS (R19, R22) |
| Function | revision 1.5's bench and gate-level runs pass; the final netlist equals the synthesis; a write that ends with OKAY has reached the macro | bench 16 of 16, gate level 24 of 24, equiv and rtl pass (R52); `make equiv-synth` passes; the write race bench passes 8 of 8 runs, and revision 1.4's RTL loses 4 and 8 writes after OKAY in its two runs (R53) | revision 1.1's |
| Outline | 3:2, long edges east and west; die at most 43,000 um2; the derivative's own start and final utilization | die 169.290 x 253.800 um, 42,966 um2 (15.4% below 50,776 um2), height over width 1.4992; start 62.95% (own rule 63%), final 68.17% (own limit 72%) | die 184.7 x 274.9 um (50,776 um2), 53% at the start, 57.4% final |
| Core clock | 0.888 ns, 25 / 10 ps uncertainty, 5% OCV, no negative slack | setup +63.7 ps (bist; +66.3 ps in func, the header builder's checksum patch sum), hold +6.4 ps (fast, a scan path); shift setup +735.3 ps | setup +66.3 ps, hold +8.6 ps |
| Port budgets, fanout | pacer 400 ps, MAC 355 ps, AHB 1.0 ns, test 5.0 ns; at most 32 loads on every net | met (R52 slack, 54 of 54); fanout judged on every net, clock nets included (electrical, 28 of 28) | met; fanout not limited |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, clock-path slew 60 ps, every corner; own east-edge arrival table | 295.5 ps, 67.1 ps, 55.7 ps (slow, own checks; the slew with the kit's via resistance, R61); clock-pin slew 38.4 ps (typical, sign-off); east mean 250.4 / 187.6 / 151.9 ps (slow / typical / fast), the derivative's own table | 296.7 ps, 28.4 ps, 53.8 ps |
| IR, SLVT | at most 2% per rail (aim 1.8%); SLVT at most 28% | 1.38% `VSS`, 1.16% `VDD` (estimates); 3.44% | 1.92%; 0% |
| Scan, BIST | 16 chains within 5%; BIST under 40,000 cycles; a stuck bit flags its collar and `STATUS` bit 2 | 16 chains of 947 to 948 flops (0.1%), shift simulation passes; 5,130 cycles, 22 of 22 flagged; the bench's stuck run reads bit 2 for each macro | 947 to 948; 5,130 cycles |
| Spares | about 1.4% of placed cells, every site within 25 um, pin access as release 1.3, at least eight on `ahb_clk`, none in the chains | 55 clusters, 770 cells (1.38% of 55,632 placed, 1.27% of 60,696 final); reach 24.2 um at most; 110 flops, 8 on `ahb_clk`, none in the chains; spare check passes | none |
| Latency, throughput, access | constant, at most 20 cycles; one beat a cycle; an access to the core in about 10 `ahb_clk` cycles | 15 cycles and 100%, both without template or header accesses (each can hold frames back by up to 8 beats); a template or header access one core cycle longer inside the core than revision 1.4's; with the pacer idle both revisions answer a write 22.0 ns (11 `ahb_clk` cycles) after its address phase (R53) | 15 cycles and 100%, as release 1.5 |
| Released layouts | releases 1.0 to 1.4 rebuild to their final DEF checksums | `make gds eco-gds grade-gds spares-gds metal-gds` reran no layout stage, all five final DEFs unchanged (R54); since then releases 1.3 and 1.4 were laid out again (R59, R63), and releases 1.0, 1.1, 1.2 and 1.5 rebuilt from an empty build folder to their final DEFs (R61) | |

The derivative recovers 7,810 um2 of die against release 1.0 (15.4%). The bands keep their places, so the area comes out of the collar channels (7.776 um against 9 um, 15.984 um against 18 um) and the middle band. The collars are split: their falling-edge input and read-data registers stay in a fence in the channel, one for each bank, and their request registers and comparators go into a region at the channel's mouth. The fences guide placement only and are taken away at the clock tree stage's first legalization, since the tree builder placed no buffer inside a fence and the port buffers could not stand beside the north pins. Once the tree stands, the drivers of the tree nets that carry the spare flops' leaf buffers are one size larger, which keeps the clock slew under 60 ps.

### Release 1.4: revision 1.4, a metal-only fix on release 1.3

Release 1.4 is revision 1.4 made in metal alone on release 1.3's final layout (`make metal-gds`, notes in the specification's section *Revision 1.4 (release 1.4)* and the records [runs/r37_release_1_4.rst](runs/r37_release_1_4.rst) and [runs/r58_clock_slew.rst](runs/r58_clock_slew.rst)). Releases 1.3 and 1.4 were laid out again, because on their first layouts (release commits `9b9afba` and `91516c6`) five clock pin edges on one tree net reached 62.3 ps of slew at the slow corner, over the constraints' 60 ps clock-path limit, which neither the sign-off command nor the project's clock slew check then showed (R58). Release 1.3's tree stage now makes the drivers of the tree nets with spare leaf buffers one size larger (`52f8fb3`), and release 1.4's scratch route keeps its wires off the spares it leaves free (`32a8286`). Release 1.4's figures come from R63, the whole sign-off of its new final layout (final DEF `28f36611...`) with `signoff/fragment_engine_1g25_metal.toml` at commit `0ef7943` (**SIGNOFF PASS**, 30 checks passed, figures recorded), with its own checks (14 of 14), bad inputs (8 of 8), mask list, hand-off read-back (4 of 4) and pictures on the same layout, and from R65, the release run (`signoff run signoff/fragment_engine_1g25_metal.toml --release`) at `2a915b3`: **SIGNOFF PASS** with nothing open (32 checks passed, antenna and levels not applicable; faults 3 of 3, record 28 of 28). The first layout's runs, R37 to R42 (its release run R41 and a clean `make signoff` R42 among them), are in its record. A whole `make signoff` from a clean checkout was not run for the new layouts. Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

![Revision 1.4's fix over release 1.3's layout: used spares (red crosses) and the fix's nets](runs/fragment_engine_1_4_fix_die.png)

| Target | Limit | Result (release 1.4) | Result (release 1.3) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, shift and bist at the slow, typical and fast corners; `--release` PASS; clean `make signoff` exit 0 | PASS (R63, 30 passed); release run R65 at `2a915b3` PASS, 32 passed, faults 3 of 3, record 28 of 28; clean `make signoff` not run on the new layouts (first layout: R37, R41, R42) | PASS (R60); release run R64 at `2a915b3` PASS, 32 passed, faults 2 of 2, record 28 of 28 |
| Function | the bench and its gate-level runs pass; the final netlist equals the patched synthesis | bench 16 of 16, gate level 24 of 24, equiv and rtl pass (R63); 8 registers change or are new (5 new, `hrdata[0]` to `hrdata[2]`) | \- |
| Metal only | frozen base layers, V5 to M9, clock tree and slot against release 1.3; no cell added, removed, moved or resized; masks changed only within V1 to M5 | frozen 14 of 14; cells 0, 0, 0, 0; 132 nets rerouted (goal 132); masks changed V1, M2, V2, M3, V3, M4, V4, M5, M1 drawing unchanged (R63) | \- |
| Core clock | 0.800 ns, 25 / 10 ps uncertainty, 5% OCV, no negative slack; untouched paths at release 1.3's slack; new stitches hold at least +5.1 ps; crossings bounded | setup +52.6 ps (func and bist), hold +8.2 ps (fast, the same scan path as release 1.3's, in every mode, so the new stitches hold by at least that); two crossings bounded by one core period | setup +52.3 ps, hold +8.2 ps |
| Clock tree | unchanged; arrival as release 1.3's; insertion, skew and slew as release 1.3 | same cells, wires and sinks (frozen); arrival table within 0.1 ps of release 1.3's in every column; 294.1 ps, 34.7 ps, 55.2 ps (slow, own checks; the slew with the kit's via resistance) | 294.1 ps, 34.6 ps, 55.2 ps |
| Scan, BIST | 16 chains within 5% with the five new flops stitched; BIST under 40,000 cycles; a stuck bit flags its collar and `STATUS` bit 2 | chains of 947 to 951 flops (0.4%), shift simulation passes; 5,130 cycles, 22 of 22 flagged; the bench's stuck run reads bit 2 for each of the 22 macros | 947 to 948 flops; same |
| Spares | about 30 used, within reach | 55 used (5 flops, 28 gates of the fail OR, 19 of the read data, 3 stitch delays), 785 left, none of them under two M2 wires of the fix or other nets; the fabric domain has no spare flop left | 840, none used |
| IR, SLVT | at most 2% per rail; SLVT at most 28% | 1.52% (estimate); 5.77% | 1.52%; 5.77% |
| Released layouts | releases 1.0 to 1.2 rebuild to their final DEF checksums, and release 1.3 to its new one | rebuilt from an empty build folder with their final DEF checksums (R61) | |

### Release 1.3: the 1.25 GHz grade with spare cells

Release 1.3 was first released at commit `9b9afba` (runs R31 to R36 in [runs/](runs/r31_release_1_3.rst): the layout study of sixteen layouts, the whole sign-off R32, own checks, worst paths, and the release run R35). It was laid out again at `52f8fb3` with the drivers of the tree nets that carry spare leaf buffers one size larger, since five clock pin edges of that layout were over the 60 ps clock-path limit (R58, [runs/r58_clock_slew.rst](runs/r58_clock_slew.rst)); placement is unchanged, and the layouts part at the clock tree stage. Its figures come from R60, the whole sign-off of the new final layout (final DEF `7069dc78...`) with `signoff/fragment_engine_1g25_spares.toml` at commit `52f8fb3` (**SIGNOFF PASS**, 30 checks passed, figures recorded); R61, the own checks (12 of 12), bad inputs (11 of 11), hand-off read-back (4 of 4) and picture on the same layout, and the clock slew check with the kit's via resistance on every other released layout; and R64, the release run (`signoff run signoff/fragment_engine_1g25_spares.toml --release`) at `2a915b3`: **SIGNOFF PASS** with nothing open (32 checks passed, antenna and levels not applicable; faults 2 of 2, record 28 of 28), in func, shift and bist at the slow, typical and fast corners. The worst-path report (R34) and the route and stitch trials were not run again on the new layout. A whole `make signoff` from a clean checkout was not run for it. Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

![Spare clusters of release 1.3 over its final layout](runs/fragment_engine_1g25_spares.png)

| Target | Limit | Result (release 1.3) | Result (release 1.2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, shift and bist at the slow, typical and fast corners; `--release` PASS | PASS (R60, 30 passed); release run R64 at `2a915b3` PASS, 32 passed, faults 2 of 2, record 28 of 28 (first layout: R32, R35) | PASS (R26, R27) |
| Core clock | 0.800 ns, 25 / 10 ps uncertainty, 5% OCV, no negative slack; port budgets as the grade | setup +52.3 ps (func and bist, the header builder's checksum patch sum), hold +8.2 ps (fast, a scan path); shift setup +678.7 ps | setup +71.4 ps, hold +8.2 ps |
| Spare cells | about 1% of placed cells (about 48 clusters, some 600 cells) of the specified mix | 60 clusters of 14 LVT cells, 840 cells (1.4% of 59,994 final cells), 120 of them scan flops; spare check passes | none |
| Reach | every standard-cell site within 25 um of a cluster | 23.1 um at most, over 1,997,427 sites | none |
| Pin access | a free site beside every spare; no spare under two or more held M2 wires (revision 1.1's rule) | free sites kept; no spare site under two held wires (9 spares under one) | none |
| Spare flops | on the tree, outside the chains | 116 on `core_clk`, 4 on `ahb_clk`, all on ungated branches; none in the 16 chains | none |
| Clock tree | insertion at most 350 ps, skew at most 80 ps, clock-path slew 60 ps | 294.1 ps, 34.6 ps, 55.2 ps (slow; the slew with the kit's via resistance, own check), the drivers of the 21 tree nets with spare leaf buffers one size larger where a larger size exists; clock-pin slew 42.0 ps (typical, sign-off) | 301.6 ps, 27.2 ps, 53.7 ps |
| East-edge mean arrival | within 5 ps of release 1.0's 256.1 / 192.0 / 155.5 ps | 256.0 / 192.4 / 155.9 ps (-0.1, +0.4, +0.4), tree builder's root kept | 259.0 / 192.2 / 153.9 ps |
| Static IR drop | at most 2% per rail (aim 1.8%) | 1.52% on `VSS`, 1.28% on `VDD` (estimate) | 1.52% / 1.28% |
| SLVT share | at most 28% of cells | 5.8% of 59,994 cells (own check) | 6.6% |
| Power and leakage (estimate) | none | 183.3 mW, 2.93 mW leakage (typical), 0.5 mW over the grade; about 262 mA a copy at 0.7 V, 1.47 W for eight | 182.8 mW, 2.94 mW |
| Slot | release 1.0's outline, every pin and M9 strap in place, east pin order equal | frozen check 4 of 4; pin order table equal | same |
| Scan, BIST | 16 chains within 5%; BIST under 40,000 cycles at 1.25 GHz; a stuck bit flags its collar | 16 chains of 947 to 948 flops, spare flops named outside them; 5,130 cycles, 22 of 22 flagged | same |
| Released layouts | releases 1.0, 1.1 and 1.2 rebuild to their final DEF checksums | rebuilt from an empty build folder with their final DEF checksums (R61) | |

### Release 1.2: the 1.25 GHz grade

Release 1.2 is commit `78d9208`. Its figures come from runs in [runs/](runs/r24_grade_1g25.rst): R26, the whole sign-off of the grade's layout with `signoff/fragment_engine_1g25.toml` at commit `114a274` (**SIGNOFF PASS**, figures recorded), the project's own checks on the same layout (11 of 11), the read-back of its views (4 of 4) and its bad inputs; R28, one `make signoff` from a clean checkout of `b06bf78`, which rebuilt all three layouts with equal final DEFs and passed the sign-off command on all three and every own check; and R27, the release run (`signoff run signoff/fragment_engine_1g25.toml --release`) at commit `78d9208` on the same layout: **SIGNOFF PASS** with nothing open (32 checks passed, antenna and levels not applicable; faults 3 of 3, record 28 of 28), in func, shift and bist at the slow, typical and fast corners. Later commits change only documents, run records and pictures. Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

![Final layout of the 1.25 GHz grade](runs/fragment_engine_1g25.png)

| Target | Limit | Result (1.25 GHz grade) | Result (revision 1.1) |
|---|---|---|---|
| Core clock, every mode, slow and fast corners | 0.800 ns (1.1: 0.888 ns), 25 ps setup and 10 ps hold uncertainty, 5% OCV | met: setup +71.4 ps, hold +8.2 ps | met: setup +66.3 ps, hold +8.6 ps |
| AHB clock; scan shift | 2.0 ns; 10 ns | met; setup +685.4 ps | met; setup +736.2 ps |
| Port budgets | pacer 400 ps, MAC 355 ps, AHB 1.0 ns, test 5.0 ns | met | met |
| Fanout | at most 32 loads a net, clock nets too (the grade's constraints) | met | not limited |
| Latency; beat rate | constant, at most 20 cycles; at least 99.9% | 15 cycles, constant; 100.0% (both without template or header accesses) | 15 cycles; 100.0% |
| BIST of all 22 macros at the core clock | under 40,000 cycles; a stuck bit flags its collar | 5,130 cycles at 1.25 GHz; each of 22 stuck bits flagged alone | 5,130 cycles; 22 of 22 |
| Clock insertion, skew, every corner and mode | at most 350 ps, 80 ps | 301.6 ps, 27.2 ps at most | 296.7 ps, 28.4 ps |
| Clock-path slew | 60 ps (constraints, every corner); 60 ps at clock pins, typical (sign-off) | 53.7 ps at the slow corner (own check with the kit's via resistance, R61); 36.7 ps at clock pins | 53.8 ps; 41.3 ps |
| East-edge mean clock arrival | within 5 ps of release 1.0's 256.1 / 192.0 / 155.5 ps, no useful skew on port registers | 259.0 / 192.2 / 153.9 ps (+2.9, +0.2, -1.6) | equal to release 1.0's |
| Outline and pins | release 1.0's outline and every pin in place, the M9 supply straps included; east pin order equal | frozen check 4 of 4 against release 1.0's final DEF; pin order table equal | kept |
| Static IR drop | at most 2% per rail (grade: 3.34 mW a macro, aim 1.8%) | 1.52% on `VSS`, 1.28% on `VDD` (estimate; [IR map](runs/fragment_engine_1g25_ir.png)) | 1.92% (estimate) |
| SLVT share | at most 28% of cells | 6.6% | 0% |
| Scan chains | 16, lengths within 5% | 16 chains of 947 to 948 flops, restitched, traced and shifted through the final netlist | release 1.0's |
| Logic cells | about 50,000 | 50,537 at the grade's synthesis (0.800 ns); 58,771 placed | 49,295 at the revision's synthesis (0.888 ns); 58,995 placed |
| DRC, LVS, routing, antennas | clean | clean (the kit has no antenna rules) | clean |
| Power (estimate) | none | 182.8 mW, 2.94 mW leakage (typical); about 261 mA a copy at 0.7 V, 1.46 W for eight | 164.7 mW |
| Hand-off views | read back as their users read them | LEF, Liberty (3 corners), SDC (3 modes) and tables agree with the layout | agree |

### Release 1.1

Release 1.1 is commit `0b9cf94`. Its figures come from runs in [runs/](runs/README.rst): R19, the whole sign-off of the ECO layout with `signoff/fragment_engine_eco.toml` (**SIGNOFF PASS**); R21, one `make signoff` from a clean checkout of `79eabd3` (which differs from `0b9cf94` only in what the bridge test target prints), which rebuilt release 1.0 and the ECO with final DEFs equal to R19's and judged both configurations side by side (**SIGNOFF PASS** for each, with all 9 own checks passed on each layout); and R22, the release run (`signoff run signoff/fragment_engine_eco.toml --release`) at `0b9cf94` on the same layout: **SIGNOFF PASS** with nothing open, in func, shift and bist at the slow, typical and fast corners. Later commits change only documents and run records. Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

| Target | Limit | Result (revision 1.1) |
|---|---|---|
| Core clock, every mode, slow and fast corners | 0.888 ns, 25 ps setup and 10 ps hold uncertainty, 5% OCV | met: setup +66.3 ps, hold +8.6 ps |
| AHB clock | 2.0 ns | met |
| Scan shift | 10 ns | met: setup +736.2 ps |
| Port budgets | pacer 400 ps, MAC 355 ps, AHB 1.0 ns, test 5.0 ns | met |
| Latency, request to first beat | constant, at most 20 cycles | 15 cycles, constant, without template or header accesses |
| Beat rate with the pacer always valid | at least 99.9% | 100.0% without template or header accesses |
| BIST of all 22 macros at the core clock | under 40,000 cycles; a stuck bit flags its collar | 5,130 cycles; each of 22 stuck bits flagged alone |
| Clock insertion delay, every corner and mode | at most 350 ps | 296.7 ps at most (slow corner) |
| Clock skew | at most 80 ps | 28.4 ps at most |
| Clock-path slew, every corner and mode | at most 60 ps (constraints); 60 ps at clock pins, typical (sign-off) | 53.8 ps at the slow corner (own check with the kit's via resistance, R61); 41.3 ps at clock pins, typical |
| Outline | 3:2, long edges east and west, 53% at the start; die 50,500 to 51,000 um2 | die 184.7 x 274.9 um (50,776 um2), as release 1.0; 57.4% final |
| Routing layers | signals M1 to M7, M8 and M9 power | met |
| Static IR drop | at most 2% per rail | 1.92% (estimate) |
| SLVT share | at most 28% of cells | 0% |
| Scan chains | 16, lengths within 5% | release 1.0's 16 chains of 947 to 948 flops, traced and shifted through the 1.1 netlist |
| Logic cells | about 50,000 | 49,165 at the revision's synthesis; 58,995 placed |
| DRC, LVS, routing, antennas | clean | clean (the kit has no antenna rules) |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 30 of 30 and 20 of 20 |
| ECO: frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement kept | kept; the 142 removed gates of the old cones listed |
| ECO: cells added, removed; nets rerouted | at most 170, 215; 523 (from the cones) | 170, 142; 397 |
| ECO: integration tables | equal to release 1.0's | east pin order, clock arrival (256.1 / 192.0 / 155.5 ps) and scan chains equal |
| Hand-off views | read back as their users read them | LEF, Liberty (3 corners), SDC (3 modes) and tables agree with the 1.1 layout |

## What changed from release 1.0

Release 1.0 (commit `3b22f24`) stays as it was: `make gds` rebuilds its final database exactly, and its RTL is locked. Revision 1.1 changes two things that software sees (see the interface note, Revision history):

- A write of any size to `FRAME_COUNT` clears the count and its carry flag, after which the write gets OKAY. The clear wins over a frame end in the same cycle.
- `ID` reads 0x4645_0101.

The change was applied as an ECO on release 1.0's final database (`make eco`, notes in [eco/](eco/README.rst)). The RTL and bench change is one patch that make applies to a copy. The patched copy is synthesized with the released script, an equivalence run of the two synthesized netlists names the 34 registers whose next state changes (`frame_count[31:0]`, `low_full`, the AHB read data bit 0), and only their fan-in cones are copied into the database: 170 cells added, 142 gates of the old cones removed, no start cell moved or resized. The 255 nets of the ECO were routed in a scratch session in which every other net, the clock nets included, was held as special wiring, and their wiring was spliced back. No register was added, renamed or removed, so the chains, the clock tree and the BIST are release 1.0's. The ECO's cells and nets are drawn over the layout in [runs/fragment_engine_1_1_eco_area.png](runs/fragment_engine_1_1_eco_area.png) (the area it touched) and [runs/fragment_engine_1_1_eco_die.png](runs/fragment_engine_1_1_eco_die.png) (the whole die), by `make eco-picture`.

### The 1.25 GHz grade

Release 1.2 takes revision 1.1's RTL and bench unchanged and lays them out again at a 0.800 ns core clock (`make grade-gds`, notes in the specification's section *The 1.25 GHz grade* and the record [runs/r24_grade_1g25.rst](runs/r24_grade_1g25.rst)). The released constraints, settings and synthesis script are untouched. The grade has its own constraints (`constraints/grade_1g25/`: 0.800 ns, crossing bounds at one core period, a fanout limit of 32), settings and stage scripts (`flow/grade_1g25/`), its own build folder, and its own sign-off configuration, which includes the locked grade limits. Synthesis and every layout stage stop when the core period that they read is not 0.800 ns. Against release 1.0's layout the grade keeps the outline, every pin, the M9 supply straps and the east pin order, and it has:

- SLVT cells on setup-critical paths only (6.6%), placed by the setup repairs after the clock tree; flops, clock gates, the tree and the hold repair stay LVT;
- M8 straps at half the release's pitch, which take the static drop from 2.14% on release 1.0's grid to 1.52% at 3.34 mW a macro;
- a port buffer at every pin, and a core-clock root buffer sized after routing so that the mean arrival at the east-edge registers lies within 3 ps of release 1.0's table at every corner;
- new scan chains (16 of 947 to 948 flops) and its own clock arrival and scan chain tables, *Core clock arrival at the east edge, 1.25 GHz grade* and *Scan chains, 1.25 GHz grade*.

### Release 1.3: spare cells

Release 1.3 lays the grade out once more with spare cells for metal-only fixes (`make spares-gds`, notes in the specification's section *Spare cells (release 1.3)* and the record [runs/r31_release_1_3.rst](runs/r31_release_1_3.rst)). The function, RTL, bench, constraints and synthesized netlist are the grade's, and releases 1.0, 1.1 and 1.2 rebuild unchanged. Its settings and five stage scripts are in `flow/grade_1g25_spares/`, its build folder is `build/fragment_engine_1g25_spares`, and its sign-off configuration `signoff/fragment_engine_1g25_spares.toml` includes the grade's locked limits. It adds:

- 60 clusters of 14 LVT cells (two inverters, an INVx2, a buffer, NAND2, NOR2, two AOI22, OAI22, XOR2, two scan flops, tie-high and tie-low), the mix derived from revision 1.1's ECO cones, placed and fixed as three-row islands after global placement, with every input tied, every output open and a free site beside every cell; every standard-cell site lies within 25 um of a cluster;
- spare flops (`SDFHx1`, and `SDFLx1` in the collar channels) on ungated branches of the clock tree, joined right after the tree builder on a leaf buffer of their own for each cluster, outside the 16 chains and named in the scan check;
- M2 fences over the islands while the nets are routed, removed before fill, so that no spare lies under two held M2 wires;
- an own spare check (`make spares-check`, `scripts/check_spares.py`) with nine bad inputs, a route trial that joins one output and one input of every cluster with every other net held, and a stitch trial that puts one spare flop into a chain by rewiring alone (`make spares-trials`, not released);
- its own clock arrival, scan chain and spare cell tables, and a picture of the spares in the integration notes.

### Release 1.4: a metal-only fix

Revision 1.4 changes two things that software sees (see the interface note, Revision history): `STATUS` bit 1 reads BIST done and bit 2 BIST fail, each through a two-stage synchronizer into the fabric domain, and `ID` reads 0x4645_0104. The RTL and bench change is `eco/revision_1_4.patch`, applied on top of revision 1.1's patch; synthesis keeps the grade's script and constraints. `scripts/metal_map.py` writes the fix in terms of release 1.3's nets and free spare cells, and stops before any layout stage if a net whose pins change reaches V5 or above. The layout stages in `flow/grade_1g25_metal/` rewire the spares on release 1.3's final DEF, route the 122 wired nets on M2 to M5 in a scratch session with every other net held, splice them back and run release 1.3's final stage: no cell is added, removed, moved or resized, and fill and fillers stay. Revision 1.4 has its own sign-off constraints (`constraints/grade_1g25_metal/`), which bound its two crossings by the spare flops' names, and its own configuration `signoff/fragment_engine_1g25_metal.toml`. The hand-off adds the mask list, the spare table with the used spares marked ([doc/spare_cells_1g25_metal.rst](doc/spare_cells_1g25_metal.rst)), the scan chain and clock arrival tables of release 1.4, and the pictures [runs/fragment_engine_1_4_fix_die.png](runs/fragment_engine_1_4_fix_die.png) and [runs/fragment_engine_1_4_fix_area.png](runs/fragment_engine_1_4_fix_area.png) (`make metal-picture`).

### Release 1.5: the compact derivative

Release 1.5 takes the released RTL and bench with revision 1.1's, 1.4's and 1.5's patches, applied in order to a copy by `scripts/eco_sources.py`, and lays them out afresh in a build folder of its own (`build/fragment_engine_compact`). The released constraints, settings, stage scripts and synthesis script are untouched, and releases 1.0 to 1.4 rebuild unchanged. The derivative has:

- its own constraints (`constraints/compact/`), which read the released file and add the fanout limit of 32 and one-core-period bounds with hold false paths on revision 1.4's two crossings, named by their synthesized registers; synthesis and every layout stage stop when the core period they read is not 0.888 ns;
- settings (`flow/compact/config.tcl`) with the outline derived from the die goal (3:2, 169.290 x 253.800 um), channel widths and mouth regions derived from the collar cells they hold, a 4.05 um soft blockage south of the template regions for the wires that cross there, the grade's M8 straps at 10.8 um and eight M9 supply pairs at 22.38 um, and release 1.3's spares with four clusters, eight spare flops, on `ahb_clk`;
- its own floorplan, trial and view scripts (`flow/compact/`); placement, clock tree, routing, repair and the final stage are release 1.3's scripts, the collar fences (`flow/compact/regions.tcl`) are taken away at the clock tree stage's first legalization, and the drivers of the tree nets with spare leaf buffers are one size larger (`flow/compact/tree.tcl`);
- a floorplan trial (`make compact-trial`: channel and region fill, the half-cycle request paths timed at placement, global route overflow and a congestion map, [runs/fragment_engine_compact_trial_congestion.png](runs/fragment_engine_compact_trial_congestion.png));
- own checks of its own: the floorplan check with the 3:2 outline, the channels' derived widths and every fence's fill (`scripts/check_compact_floorplan.tcl`), the utilization check with the derivative's own rule, and the east pin order against release 1.0's (`scripts/check_east_order.py`), each with a bad input (`make compact-cases`), and the period stop on a bad input for synthesis and all ten layout stages (`make compact-period-cases`);
- the write race bench (`tests/reset/write_race_tb.sv`), which delays the core reset's wire into the fabric's synchronizer and sweeps the reset pin over template, header and state writes: `make compact-write-race` on revision 1.5, `make compact-race-case` on revision 1.4's RTL, which must lose a write after OKAY;
- its own sign-off configuration `signoff/fragment_engine_compact.toml`, which includes the locked limits, names the fanout limit and the new crossings, rebuilds its east pin order, clock arrival, scan chain and spare tables, and plants four release faults (an outline off 3:2, a channel narrower than its derived width, two east pins swapped, and the bridge acknowledging at the end of READ as revision 1.4 did).

## Status

Release 1.5, the compact derivative with revision 1.5, figures from commit `0a81a85` (final layout `3596977c...`) and the release run R55 at `2e65a0c`, the release commit. The whole sign-off run R52 passed 29 checks with 5 not applicable (frozen, antenna, levels, and faults and record, which only a release run judges). On the same layout the own checks passed 14 of 14 (R53, the write race bench among them), the bad inputs 7 of 7 (`make compact-cases`: three clean passes, the outline, a narrowed channel, two swapped east pins, the utilization over its limit), 11 of 11 (`make compact-period-cases`: synthesis and the ten layout stages stopped on a core period of 800 ps) and 2 of 2 (`make compact-race-case`: revision 1.4's RTL lost 4 and 8 writes after OKAY), and the hand-off read-back 4 of 4 (LEF, Liberty at three corners within 0.26 ps of flat timing, SDC in three modes, tables). `make gds eco-gds grade-gds spares-gds metal-gds` then reran no layout stage and all five released final DEFs kept their checksums (R54). The release run R55 PASS, 31 passed, faults 4 of 4 (the three of revision 1.4's layout and the bridge acknowledging at the end of READ), record 28 of 28. CI on a clean clone of `2e65a0c` passed 21 of 21 steps in 23 minutes, with the release run beside it for most of that time, and `make compact-gds` in that clone then gave the same final DEF (R56). Revision 1.4's layout of release 1.5 (final DEF `2e141abf...a3ed4ba7`, R45 to R50) builds at `27387af`.

Releases 1.3 and 1.4 laid out again for the clock-path slew, figures from commits `52f8fb3` (release 1.3, final DEF `7069dc78...`) and `0ef7943` (release 1.4, final DEF `28f36611...`); their recorded figures are committed in `2a915b3`. On the first layouts, five clock pin edges on `clknet_5_14__f_core_clk_tree6359` reached 62.3 ps at the slow corner against the constraints' 60 ps (R58). The sign-off command's electrical check passed them, and the project's clock slew check passed them at 57.2 ps because its extraction gave every via 0 ohm; with the sign-off run's parasitics it fails at 62.3 ps. The clock slew check now reads an extraction of its own with the kit's via resistance (`e4d78b1`, `aeaad9c`), with two bad inputs of that extraction (`make check-cases`, 10 of 10 on release 1.0's layout). On the new layouts it reads 55.2 ps at the slow corner, and on releases 1.0, 1.1, 1.2 and 1.5, each rebuilt to its final DEF checksum, 53.8, 53.8, 53.7 and 55.7 ps (R61). Release 1.3: whole sign-off R60 PASS, 30 passed (setup +52.3 ps, hold +8.2 ps fast); own checks 12 of 12, the spare check's and scan check's bad inputs 11 of 11, hand-off read-back 4 of 4; release run R64 at `2a915b3` SIGNOFF PASS, 32 passed, faults 2 of 2 (the east arrival check on a table 6 ps late, the spare check on two held M2 wires over a spare output), record 28 of 28. Release 1.4: a first build on the new release 1.3 passed sign-off (R62) but failed its own spare check, since two M2 wires, one of them the fix's, crossed a free spare; the scratch route now fences the free spares. On the final layout, whole sign-off R63 PASS, 30 passed (frozen 14 of 14, goals 10 of 10, 132 nets rerouted, setup +52.6 ps, hold +8.2 ps fast); own checks 14 of 14, bad inputs 8 of 8, masks V1 to M5 only, hand-off read-back 4 of 4; release run R65 at `2a915b3` SIGNOFF PASS, 32 passed, faults 3 of 3, record 28 of 28. The paragraphs below describe the first layouts.

Release 1.4, revision 1.4 as a metal-only fix on release 1.3, first layout. Its whole sign-off run R37 passed 30 checks with 4 not applicable (antenna, levels, and faults and record, which only a release run judges), its frozen table 14 of 14 against release 1.3's final DEF with V5 to M9 among the layers, and its goals 10 of 10 (no cell added, removed, moved or resized, 132 nets rerouted). On the same layout the own checks passed 14 of 14 (the utilization check after it was pointed at release 1.3's placement, R38), the read-back of its views 4 of 4, its bad inputs 8 of 8 (the mapping's stop above M5, the reset check on an undriven first stage, the mask list on a moved flop, a moved macro and an M6 rectangle, and two clean passes), and the mask list found only V1 to M5 changed. After it was built, `make gds eco grade-gds spares-gds` reran no stage and all four released final DEFs kept their checksums (R40). The release run R41 at the release commit `91516c6` gave SIGNOFF PASS with 32 checks passed and 2 not applicable (antenna, levels), faults 3 of 3 (a fail OR that leaves out one macro, a tapped net with an M6 wire and a V5 via, a GDS with one flop moved) and record 28 of 28. One `make signoff` from a clean checkout of the release commit (R42, 232 minutes, empty build folder and `HOME`) rebuilt all five layouts with final DEFs equal to main's, passed the sign-off command on all five, every own check on all five layouts (9, 10, 11, 12 and 14) and every bad input, and exited 0.

Release 1.3, the 1.25 GHz grade with spare cells, first layout. Its release run R35 gave SIGNOFF PASS with 32 checks passed and 2 not applicable (antenna, levels), its two faults among them: the east-edge arrival check fails on a table 6 ps late, and the spare check fails on two held M2 wires over a spare output. The whole run R32 passed 30 checks with 4 not applicable (antenna, levels, and faults and record, which only a release run judges); on the same layout the own checks passed 12 of 12, the read-back of its views 4 of 4, its bad inputs 11 of 11, and the route and stitch trials passed. One `make signoff` from a clean checkout of `33bfb0a` (R36, 145 minutes) rebuilt all four layouts with final DEFs equal to main's, passed the sign-off command on release 1.0, revision 1.1 and the grade, and every own check on all four layouts (9, 10, 11 and 12) and every bad input; on release 1.3 the sign-off command passed 30 checks and failed only `record`, because that commit predates the recorded figures of R32 (committed in `9b9afba`), so the target exited with an error. At the release commit the record is present, and R35 passed it (28 of 28). Releases 1.0, 1.1 and 1.2 stay as they were: after release 1.3's layout was built, `make gds eco grade-gds` reran no stage and all three final DEFs kept their checksums. Revision 1.1's release run at the current head with its fourth fault (R29) passed, faults 4 of 4.

Release 1.2 (commit `78d9208`, runs R26 to R28) is the grade without spares and stays buildable. Its worst paths are now in its record (R30): the header builder's checksum patch sum at depth 16 (+75.6 ps in sign-off's own report) and the pacer port path (+71.4 ps) limit a faster grade, with wires under 14 ps on the ten worst register paths.

The released RTL is locked as of release 1.0 (frozen at commit `bcc9f72`), and revision 1.1's RTL change lives only in `eco/revision_1_1.patch`.

Closed: the clock-path slew of releases 1.3 and 1.4 (`fragment_engine_1g25_spares` and `fragment_engine_1g25_metal`, electrical slew at the slow corner in func, shift and bist): both laid out again, 55.2 ps at most against 60 ps on an extraction with the kit's via resistance, and the own clock slew check reads that extraction on every layout (R58 to R66). Closed: revision 1.5 in release 1.5. A template or header write can no longer be lost with an OKAY response in a race with a core reset: the bridge acknowledges one core cycle later (`eco/revision_1_5.patch`), the write race bench shows the loss on revision 1.4's RTL and none on revision 1.5's, and release 1.5 was laid out, signed off and released again (R52 to R56). Releases 1.0 to 1.4 keep the race, listed below. Closed: the interface note's statement of how the fabric sees the core reset, for the refusal of a core access and for `STATUS` bit 0: as the reset was at one instant, which can lie anywhere in a window that reaches one `core_clk` cycle past the sampling edge. Closed: the interface note's corrections of four false statements (recovery after a core reset, the rate with template or header accesses, the FRAME_COUNT carry, a write that gets ERROR) and twelve rules it had left open, and the integration notes' clock offset of the MAC with the register that the port budgets count from, measured on all six final layouts by `make port-references` (R51, commit `9142bad`, layouts equal to R50's). Closed: release 1.5, the compact derivative, with its sources, constraints, synthesis, floorplan derived from the die goal, collar channels and regions, floorplan trial, layout stages, sign-off configuration, own checks, bad inputs, hand-off views and release faults, in `make signoff`, `make handoff` and CI. Closed: release 1.4, revision 1.4 as a metal-only fix on release 1.3, with its patch, mapping script, layout stages, constraints, sign-off configuration, own checks, mask list, hand-off views and release faults; the review findings of release 1.3 (the worst-path report now extracts the final DEF as sign-off does and finds its +5.1 ps hold path; the 1,805 drivers without parasitics are listed by kind in release 1.3's record, section Review findings); release 1.3, the spare cells of the grade, with its sign-off configuration, own checks, spare check, trials, hand-off views and release faults; the worst paths of release 1.2 and the relabelled slot table of its configuration; the release run of revision 1.1 with its fourth fault; the 1.25 GHz grade with its constraints, sign-off configuration, own checks, hand-off views and release faults; the ECO of revision 1.1 with its sign-off configuration, frozen table, goals and release faults; its own checks, wiring check and hand-off views; the list of what sign-off did not judge. Open: nothing on the pending list, so the project keeps no `signoff/pending` list. The flow is one level, so flat timing across a hierarchy does not arise.

What was not run or stays an estimate:

- Release 1.5: the routing stage's global route ended with an overflow of 38 gcell edges, and with 72 tracks on 71 edges after the repair's incremental route (123 and 120 on revision 1.4's layout), and detailed routing was started with it, as it was for releases 1.0 to 1.3 (overflow 34, 16 and 45 there, 20 on release 1.3's first layout); the detailed router finished in one call with no marker. The trial on the same placement left 80, along the north edge of the header band, at the walls of both header channels and just north of the header regions. The header channels are the fullest fences, 81.5% and 81.7% in the final layout against the check's 85%, and only 0.15 um wider than their derived width. Hold at the fast corner is +6.4 ps, on a scan path between two falling-edge flops, thinner than revision 1.4's layout (+7.3 ps) and release 1.1 (+8.6 ps). The core clock's skew is 67.1 ps at the slow corner against the limit of 80 ps, up from 54.2 ps on revision 1.4's layout with the same settings. The spares are 1.27% of the final layout's cells (1.38% of the placed ones). The fabric clock's four spare leaf buffers hang on one net, one more than release 1.3 allows on a net; the own clock slew check covers it. The congestion map divides demand by the average capacity of a gcell, so it marks crowded places rather than the router's overflow, which is crossed on it. The worst-path report counts 2,240 drivers without parasitics, of release 1.3's kinds, not listed one by one. A whole `make signoff` from a clean checkout was not run for revision 1.5's layout. CI took 23 minutes alone at `8cfd156`, within its 30-minute aim but near it; most of it is the earlier releases' steps, release 1.3's whole layout for revision 1.4's mapping among them. R44, the sign-off of layout 3, passed but that layout was replaced.
- Release 1.5, the write race bench: it reaches inside the design, which the sign-off bench may not, so it runs as an own check and a release fault, not in sign-off's bench, mutants or coverage. At the rated clocks with the pacer idle an access takes a fixed number of core cycles and revision 1.4's one-cycle acknowledge always falls between two fabric edges, so no idle run at 0.888 ns can show the loss; the run with traffic shows it with 4 lost writes, and the idle run at 0.800 ns with 8. The bench delays the reset's wire by replacing the synchronizer's first stage with a register of its own, and models no metastability.
- Releases 1.0 to 1.4: a write to the template or header store can be lost and still end with OKAY when a core reset takes effect at the very core edge after the one at which the bridge signals the write's end, since the reset clears the collar's request register one cycle before the macro write while the acknowledge has been high for one core cycle. The fabric answers OKAY if its acknowledge synchronizer sees the acknowledge before its core-reset synchronizer sees the reset, which skew between the two wires or metastability allows. State writes are done by the time they are acknowledged. The write race bench shows the loss on revision 1.4's RTL (R53). The interface note's revision history names it; revision 1.5 mends it in release 1.5 only.
- Release 1.4: the fix's wires couple onto clock wires and move clock arrivals by up to 0.1 ps, so the arrival table is release 1.4's own, held within 0.5 ps of release 1.3's by an own check instead of equal to it; on the first layout this moved the register that the port budgets count from and took 0.7 ps off an untouched hold path. On the new layout setup is 0.3 ps better than release 1.3's and hold equal. The scratch route's fences over the free spares hold M2 alone; a free spare may still lie under one wire of the fix, as under one of another net in release 1.3 (9 spares). The fail OR tree uses 28 gates, more than the plan's estimate of about 30 spares in all, because the collar-channel clusters hold two NAND functions each and the tree is built one level at a time with repeaters to meet one core period. The fabric domain has no spare flop left. The mask list judges a mask by its drawn shapes: the M1 layer gained 33 via pads inside cell pins and is counted unchanged. The stitches of the new flops were timed by sign-off in shift mode as a whole; our own per-stitch hold figures (first layout) came from a func-mode session and were not taken again. The three SRAM macros are empty in the GDS, so the mask list sees a moved macro only through the list of placed cells.

- Every extraction of the project but the clock slew check's gives the vias 0 ohm, since the technology LEF gives the cut layers no resistance: the layout stages' own parasitics (which the repairs and the flow's reports read), the hand-off SPEF files and the timing views written from them, the clock tree check, the clock arrival tables and the port reference. Their delays and slews are therefore a little optimistic against sign-off's, which has the kit's via resistance: at the worst clock pin of release 1.3's first layout the slew read 57.2 ps against 62.3 ps. They were left as they are; sign-off's own timing, on its own extraction, judged every layout.
- The macros have typical-only views, so macro paths at the slow and fast corners, macro power and IR drop are estimates (3 mW added for each macro).
- The GDS is read back only by sign-off's DRC and LVS; the hand-off read-back leaves out the views' clock insertion and pulse-width arcs and the scan and BIST modes.
- The east-edge clock arrival for each corner is published for the MAC's tree in the integration notes; no tolerance has been set against a MAC layout.
- The ECO's frozen clock tree check compares cells, places and sinks. The clock wires are compared by the project's own wiring check (see the table below), which reads the two DEFs, not the GDS. The changed registers come from a sweep of every compare point, since the equivalence tool's full search left one register out of its list (R17, tools notes).
- Known limits of the bench: a configuration window one cycle short (5 cycles) is caught by no run; a grant in mid-frame is caught only by the random phase of `config_traffic`; the count of state writes between same-stream requests uses the write's window from address phase to response, not its slot cycle; the held state word after a pacer request, rather than a state access, is not checked in test mode. For revision 1.1: the carry case and the clear meeting a frame end are tested on the bridge alone, which finds the clear's cycle through the bridge's internal `count_clear`; at the top level only the ERROR of a write in BIST mode is checked, since BIST mode starts under a core reset.
- Known limits of the release faults: one kept bad input is planted for each own check (the others run under `make check-cases`), some faults take the built netlists and layouts as they are (`make -o`), and the floorplan check's clean pass is read from its stored result when its inputs are unchanged. Revision 1.1's release faults are four broken copies: three of the bridge's count and clear, and one of the ID.
- Thin margins: hold at the fast corner is +8.6 ps (scan paths between neighbouring flops) and static IR drop 1.92% of 2% (`VSS` at the west state macro), as in release 1.0. The grade's hold is +8.2 ps at the fast corner, and its drop 1.52%.
- Release 1.3: hold at the fast corner is +8.2 ps in sign-off (R60), on a scan path, as the grade's; on the first layout it was +5.1 ps on the pacer port path `pacer_stream[2]` (R32, R34). Setup is +52.3 ps on the header builder's checksum patch sum, 8.3 ps below the first layout's +60.6 ps, from the same placement with the new tree and the repairs after it. Its routing stage's global route ended with an overflow of 45 gcell edges (20 on the first layout), and detailed routing started with it and ended with no marker. There are 60 clusters (840 cells, 1.4% of 59,994 final cells) against the plan's estimate of about 48 and about 1%, because the narrow edge strips beside both macro bands and the header channels each need clusters of their own for the 25 um reach. The spare flops are not sinks of the tree builder, as the plan had it: as sinks they made every register 14 ps later on the same placement, so they join the tree on leaf buffers of their own right after it (specification, section *Spare flops*). The east-edge arrival moved by up to 8 ps between layouts that changed no clock setting (R31), so a later change of the flow may need a root resize; the own check and the release fault would show it. The spare check counts held M2 wires by net; revision 1.1's placement rule counted shapes, and both counts are zero on the final layout. The route trial routes every cluster's pair on the final DEF, and the stitch trial rewires and simulates a netlist copy; neither routes the stitched flop's nets or times a change. On the first layout the worst-path report counted 1,805 drivers without parasitics (1,079 on the grade's layout); it was not run on the new one: 1,084 full-adder carry outputs on one-pin nets, 720 open spare outputs and the unused `ahb_htrans[0]` port buffer, none on a timed path (record of release 1.3, section on the review findings).
- The router reports the SRAM macros as no macros to the constraints helper that picks the register nearest the mean clock arrival, and its final stage reads the constraints before extraction. Release 1.3's final stage corrects both for its written constraints (tools notes); the released stages keep them, and their read-back passed.
- The grade: its design description keeps the released `flow.sdc` entry, since it may differ from the locked one only in the core clock and the bench's period; sign-off notes this, and every mode of the grade's configuration names the grade's constraints. The east-edge arrival is set by the size of the clock root after routing, from the extracted figure, because the tree builder's result moved by several ps with small changes of its input and the flow's own estimate did not follow it (R26 record). The IR map ([runs/fragment_engine_1g25_ir.png](runs/fragment_engine_1g25_ir.png)) needs ImageMagick for its text. The grade's leakage at the full 28% SLVT share was not estimated.

## What sign-off did not judge

The sign-off command prints a note wherever a check left something out or estimated it. These are the notes of release 1.0's release run R15, whose record in [runs/](runs/README.rst) quotes them. The clean-checkout run R16 gave the same ones, apart from those of the release faults. Revision 1.1's runs R19 to R22 gave the same notes too, with the few differences listed in its record (the frozen check's allowance for the 142 removed gates, the cell count, and the counts of random-cycle points and of stock DRC markers). The grade's whole run R26 gave the same notes as well, but for the fanout, which its constraints limit and sign-off judged, and one note of its own on the design description (rows below); the counts differ (118 random-cycle points, 14 lockup latches, 107 DRC windows).

| Check | Not judged | What stands in |
|---|---|---|
| rtl | 119 of 48,615 compare points rest on 20,000 random cycles, not a proof. All are CRC unit registers (`u_crc32_unit.fcs_value`, `running`, `last_value_e12`, `middle_e13`) | `make equiv-synth` proves the synthesized netlist equal to the RTL at its outputs, and sign-off's `equiv` proves the final netlist equal to the synthesized one, so RTL to final is proved in functional mode. `make signoff` runs `make equiv-synth` for both revisions among the own checks; for release 1.0 it was first run by hand on R15's synthesized netlist (pass) |
| equiv, rtl | Shift and the scan outputs. Both compare only with `test_scan_en` and every `SDFL*/SE` at 0, and leave out the 16 `test_scan_out` outputs | `make scan-check` and `make scan-sim` (R16), on release 1.0's netlist stitched at global placement; for revision 1.1, the same checks through its final netlist (`make eco-signoff-own`). Release 1.0's final netlist's chains are not simulated |
| crossings | Paths along the scan chains, since `test_scan_en` and `test_scan_in` are taken as 0 | Sign-off's timing of the shift mode (setup +737.3 ps, hold +8.6 ps) and the scan shift simulation |
| crossings | The shift-mode entries of scheme other (`other/core_rst_n`, `other/*`), taken on their reasons | Sign-off's timing of the shift mode, in which both clocks have the same edges |
| crossings | Inputs that the constraints time against a clock are taken as synchronous | Their port budgets, met in sign-off's timing |
| crossings | Gray coding, pulse widths and the data's stability | The bench's AHB, configuration and reset runs against the model. The design has no Gray-coded crossing |
| constrained | A port budget for the 25 ports bounded by a maximum delay alone (`core_rst_n`, `ahb_rst_n`, `test_mbist_done`, `test_mbist_fail`) | The crossing check's reset scheme in func and bist, and the BIST runs of `make check-bist`. The integration notes ask the test controller to synchronize `test_mbist_done`. No budget is set at the chip |
| electrical | The constraints' clock-path transition limit (`set_max_transition 60 -clock_path`): on the first layouts of releases 1.3 and 1.4 the check passed 28 of 28 items with five clock pin edges at up to 62.3 ps (R58) | The own clock slew check (`make check-clock-slew`), at every corner and mode, on an extraction with the kit's via resistance |
| electrical | Fanout in releases 1.0 and 1.1, since neither Liberty nor their constraints limit it. The grade's constraints set 32, which sign-off judged on every net, clock nets included | Nothing for releases 1.0 and 1.1 |
| corners | RC variation, since one set of RC rules serves the slow and the fast corner | Nothing. The kit has one set of extraction rules |
| routing | The spacing of the clock trunks' non-default rule, since their nets were held to the LEF's spacing | Nothing |
| power | Glitch power (activity from a run without cell delays), and macro power beyond Liberty's and the 3 mW a macro of `power.macro_mw` | Nothing. Power is an estimate |
| ir | Dynamic drop and the supply beyond the block's pins, since the analysis is static with ideal supplies at the 9 M9 pin shapes of `VDD` and of `VSS` | Nothing. The 1.92% is an estimate |
| slack | Macro paths at the slow and fast corners, from typical-only views | A 10% derate on macro cell delays in the constraints. Such paths are estimates |
| drc | The macros' layout (black boxes taken as their LEF pins), 425 of the die's 532 windows, and 94,961 markers in 14 rules that stock blocks break | The router's rule check of the whole final layout (0 markers), with the LEF's rules only |
| lvs | Devices, since the kit has no LVS deck and only metal and vias were traced to the cells' pins. Macros are black boxes | Nothing |
| antenna | Antenna ratios, since the kit has no antenna rules | Nothing |
| coverage | 13 points in constant functions, or in code that constants switch off | Nothing |
| structure | The 13 lockup latches and the unread input `ahb_htrans[0]`, taken on their listed reasons | `make scan-check` holds the lockup latches to the chain rules |
| sdc (grade) | The grade's design description names the released constraints as `flow.sdc`, which its modes do not list | Every `[[mode]]` of `signoff/fragment_engine_1g25.toml` names the grade's constraints; the description may differ from the locked one only in the core clock and the bench's period, and `scripts/grade_sources.py` stops on any other difference |
| frozen, goals (revision 1.1) | The wiring of the clock nets and of the nets that the ECO did not touch, since the clock tree check compares cells, places and sinks, and the goals only count the nets rerouted | `make eco-wiring-check`, the tenth of revision 1.1's own checks (R23): all 514 clock nets and all 62,721 nets off the ECO's lists (the clock nets among them) keep release 1.0's wiring and pins, so do the 2 supply nets, and the 255 routed and 142 removed nets are as the ECO lists them |

## Use

Required tools: the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/README.rst) lists with their versions. The test command, which CI runs, is

    make ci

It runs the reference model, `signoff run --only lock,design,bench,coverage,mutants` for release 1.0, revision 1.1 and the 1.25 GHz grade, the flow through global placement with its checks, the equivalence of that netlist with the RTL and the early sign-off of the placed design for release 1.0 and for the grade, revision 1.1's bridge test and broken copies, the grade's period stops on a bad input for synthesis and the placement stages, release 1.3's placement with its spare clusters, revision 1.4's bench (`signoff run --only lock,design,bench`), release 1.3's final layout with revision 1.4's mapping and its bad input, revision 1.5's bench (`signoff run --only lock,design,bench`), the write race bench on revision 1.5 and its bad input on revision 1.4's RTL, and release 1.5's synthesis, floorplan and first placement with its floorplan check, which runs beside the other steps from the start. On a clean clone of `2a915b3` with the shared folder beside it and an empty `HOME` it passed 21 of 21 steps in 27 minutes with release 1.4's release run beside it (R66). It took 23 minutes alone on a clean clone of `8cfd156`, 21 of 21 steps passed, and as long on one of `2e65a0c` with release 1.5's release run beside it for most of that time (R56). Before revision 1.5's three steps it took 20 minutes alone at `5502195` (18 steps) and 28 minutes at `41cfeb6` (R49). Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan insertion, placement, reports, picture |
| `make gds` | release 1.0: clock tree, routing, repair, final database and GDS |
| `make eco` | revision 1.1: release 1.0's final database, then the ECO to its final database and GDS |
| `make eco-picture` | revision 1.1: the ECO's cells and nets drawn over its layout, copied to `runs/` |
| `make grade-gds` | the 1.25 GHz grade: synthesis at 0.800 ns, layout in release 1.0's slot, final database and GDS |
| `make grade-signoff-own`, `make grade-cases` | the grade's own checks (11), and its synthesis and every layout stage stopped by a copy of its constraints at 888 ps |
| `make grade-ir-map` | the IR map of the grade's last whole sign-off run, copied to `runs/` |
| `make spares-gds` | release 1.3: the grade's netlist laid out again with spare clusters, final database and GDS |
| `make spares-signoff-own`, `make spares-cases` | release 1.3's own checks (12, the spare check among them), and the spare and scan checks failing on their bad inputs |
| `make spares-trials` | release 1.3's trials, not released: a route to one output and one input of every cluster with every other net held, and a spare flop stitched into a chain and shifted |
| `make spares-picture`, `make spares-handoff-check` | the spares drawn over release 1.3's layout, copied to `runs/`; its views read back |
| `make metal-gds` | release 1.4: revision 1.4's synthesis, the spare mapping, the rewiring, the scratch route, the splice and the final stage on release 1.3's final layout, and GDS |
| `make metal-signoff-own`, `make metal-cases` | release 1.4's own checks (14, the mask list and the spare check with the used spares excepted among them), and the bad inputs of its mapping, reset check and mask list |
| `make metal-changed`, `make metal-picture`, `make metal-handoff-check` | the registers that revision 1.4 changes or adds; the fix drawn over the layout, copied to `runs/`; its views read back |
| `make compact-gds` | release 1.5: revision 1.5's sources synthesized against the derivative's constraints, laid out in its 3:2 outline with spares, final database and GDS |
| `make compact-trial` | release 1.5's floorplan trial: fence fill, half-cycle request paths at placement, global route overflow and congestion map |
| `make compact-signoff-own`, `make compact-cases`, `make compact-period-cases` | release 1.5's own checks (14, the floorplan, east-order, utilization, spare and write race checks among them); its checks failing on their bad inputs; its synthesis and every layout stage stopped by a copy of its constraints at 800 ps |
| `make compact-write-race`, `make compact-race-case` | the write race bench on revision 1.5 (8 runs, each must pass) and on revision 1.4's RTL (2 runs, each must lose a write after OKAY) |
| `make compact-bench` | revision 1.5's bench through the sign-off command alone |
| `make compact-handoff-check` | release 1.5's views read back against its final layout |
| `make paths PATHS_BUILD=... PATHS_CONFIG=...` | the worst setup paths at the slow corner and hold path at the fast corner of a final layout |
| `make port-references` | the register that the core-clock port budgets count from on each of the six final layouts, its arrival at each corner and the east-edge mean beside it (the integration notes, *Balance with the MAC*) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, and the pin order, clock arrival and scan chain tables, of release 1.0, revision 1.1, the grade, release 1.4 and release 1.5 (`make spares-handoff` for release 1.3) |
| `make handoff-check` | reads the views of release 1.0, revision 1.1, the grade and release 1.4 back against their final layouts (`make handoff-cases` shows each check failing on a bad input) |
| `make signoff` | all stages of the six (release 1.5's layout beside the others), the sign-off command on release 1.0 and revision 1.1 side by side, then on the grade and release 1.3, then on release 1.4 and release 1.5, the project's own checks on all six layouts and the bad inputs of the grade and releases 1.3 to 1.5 |
| `signoff run signoff/fragment_engine_compact.toml --release` | release 1.5's release run, with its faults |
| `signoff run signoff/fragment_engine_1g25_metal.toml --release` | release 1.4's release run, with its faults |
| `signoff run signoff/fragment_engine_1g25_spares.toml --release` | release 1.3's release run, with its faults |
| `signoff run signoff/fragment_engine_1g25.toml --release` | the grade's release run, with its faults |
| `signoff run signoff/fragment_engine_eco.toml --release` | revision 1.1's release run, with its faults |
| `signoff run signoff/fragment_engine.toml --release` | release 1.0's release run |

Make `build/` a link to a folder with room (the six layouts and their sign-off folders took 25 GB in R50). Every stage reruns only when the content of its inputs changes. `make signoff` runs no more than two sign-off runs at a time, at 4 threads each; in R50 the six layouts rebuilt from an empty build folder in 34 minutes, the three pairs of sign-off runs took about 55 minutes each, the own checks and bad inputs 68 minutes, and the whole target 257 minutes (in R42, five layouts, 232 minutes; the memory in use then read 10 to 25 GB of the 47 GB when looked at with a release run and CI beside it, and the peak was not measured).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, beat format, latency, resets and ordering rules.
- [doc/specification.rst](doc/specification.rst): units, pipeline, sizes, floorplan, clocking, scan and BIST.
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them.
- [doc/integration.rst](doc/integration.rst) and [doc/test_access.rst](doc/test_access.rst): notes for chip integration and the test controller.
- [runs/](runs/README.rst): the run table and records.
