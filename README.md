# Fragment engine

The transmit fragmentation engine of one 400GbE tester port. A pacer names one of 128 streams, and the engine cuts the stream's next IPv4 fragment out of a template payload, puts the stream's patched header in front of it, appends the FCS and sends the frame to the MAC, one 64-byte beat per core clock (576 Gb/s). Software loads the template store, the stream headers and the stream state over a 32-bit AHB-Lite slave. The block is one flat ASAP7 layout at 1.125 GHz, with 22 SRAM macros, 16 scan chains and a March C- memory BIST. The tester chip places eight copies.

![Final layout: template store in the north band, header store in the south band, state macros on the west edge](runs/fragment_engine.png)

## Targets and results

Figures come from commit `8a95afe` unless a row says otherwise, run R05 in [runs/](runs/README.rst). Macro paths, power and IR drop rest on the macros' typical-only views, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, every mode | 0.888 ns | met, +66.5 ps setup, +8.4 ps hold (fast corner) | R05 |
| AHB clock | 2.0 ns | met | R05 |
| Scan shift | 10 ns | met, +771 ps | R05 |
| Latency, request to first beat | at most 20 cycles, constant | 15 cycles, constant | R05 bench |
| Beat rate with the pacer always valid | at least 99.9% | 100.0% | R05 bench |
| BIST, all 22 macros | under 40,000 cycles | 5,130 cycles; a stuck bit on each macro flags it alone | R05 bench |
| Clock insertion delay | at most 350 ps | 266 ps (slow corner) | R05 |
| Clock skew | at most 80 ps | 37 ps | R05 |
| MAC output delay | 355 ps | met | R05 |
| Outline | 3:2, long edges east and west, 53% start utilization | core 180.4 x 270.5 um, 53.0% at the floorplan, 57.3% final | R05 |
| Routing layers | signals M1 to M7, M8 and M9 power | met | R05 |
| Static IR drop | at most 2% per rail | 1.92% (estimate) | R05 |
| SLVT share | at most 28% of cells | 0% | R05 |
| Scan chains | 16, lengths within 5% | 16, 947 to 948 flops | R04 |
| Logic cells | about 50,000 | 49,334 | R05 |
| DRC, LVS | clean | clean | R05 |

## Status

The design is **not signed off**. The last whole sign-off run (R05) gave SIGNOFF FAIL with 26 checks passed and three failed: `electrical` (slew on 11 pins and three port buffers), `mutants` (the bench failed on the RTL as the mutation check's front end reads it) and `record`. The open items stand in [signoff/pending](signoff/pending). The RTL is not frozen yet.

## Use

Required tools: the machine's sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/README.rst) lists with their versions. The test command, which CI runs, is

    make ci

It runs the reference model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the equivalence of that netlist with the RTL, and the early sign-off of the placed design. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan insertion, placement, reports, picture |
| `make gds` | clock tree, routing, ECO, final database and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the east-edge pin order |
| `make signoff` | all stages, then the sign-off command and the project's own checks |

Make `build/` a link to a folder with room (the layout takes about 2 GB). Every stage reruns only when the content of its inputs changes.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, beat format, latency, resets and ordering rules.
- [doc/specification.rst](doc/specification.rst): units, pipeline, sizes, floorplan, clocking, scan and BIST.
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them.
- [doc/integration.rst](doc/integration.rst) and [doc/test_access.rst](doc/test_access.rst): notes for chip integration and the test controller.
- [runs/](runs/README.rst): the run table and records.
