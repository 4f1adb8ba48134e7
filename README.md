# donaghadee-mcx

donaghadee-mcx is the multicast write address expansion unit of a 32-port CXL 2.0 switch. It takes one posted memory write header per cycle from the ingress arbiter, matches it against the multicast BAR window, and broadcasts it to eight identical hardened partitions. Each partition serves four egress ports: it reads the group's overlay word, rewrites the address window and requester ID of every member's copy, checks per-ingress ordering, and queues the copy for the egress link layer. The top counts outstanding copies per payload slot and frees each slot once every copy is returned. The design is SystemVerilog, implemented in ASAP7 at 1.0 GHz with four staggered scan shift phases.

![Top-level layout: the head on the west edge, partitions 0 to 3 in the north row and 4 to 7 mirrored in the south row, the spine between them](doc/images/mcx_top.png)

## Targets and results

Figures are from the whole sign-off runs `mcx_partition` (run partition-07) and `mcx_top` (run top-04), the shift-mode runs `mcx_partition-shift` and `mcx_top-shift`, and the project's own checks, all on the layouts built from commit 03b17cb (the top at 1.088 um M7 straps, which the next commit takes back to 0.544 um). The run records are in `runs/`, and `runs/signoff.csv` holds every figure that the recorded runs gave.

| target | required | partition | top | source |
| --- | --- | --- | --- | --- |
| fabric clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, setup slack at least 0 | +67.3 ps | -5.8 ps (9 ends, partition 7 to the spine) | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | at least 0 | +9.8 ps | -33.2 ps at SS, -6.3 ps at FF (27 `eg_ready` ends) | sign-off `slack` |
| shift mode, four phases at 100 MHz | setup and hold at least 0 | +247 ps, +9.8 ps | +92.7 ps, -0.02 ps (1 end) | sign-off `slack` |
| flat timing across the levels, both modes, SS and FF | at least 0 | | +6.4 ps setup at SS, +3.2 ps hold at FF | `make flat-timing` |
| throughput | 1 header and 32 copies a cycle | 1.000 and 32.000 | | bench `workload` |
| latency, header to every member's queue | at most 10 cycles | 9 cycles | | bench `workload` |
| SLVT share of cells | at most 25% | 0.6% | 9.4% (block 2.1%) | `make check-targets` |
| partition outline and utilization | 2:1 at 54% | 180.36 x 90.18 um, 54.74% | | sign-off `placement` |
| channels between partitions | at most 10 um | | 5 um, spine 10 um | `make check-targets` |
| static IR drop per rail at 1.25 times the workload, partition plus top | at most 3% in each mode | func 0.478%, shift 0.061% at 1.0 times | top 2.49% (VDD), 2.26% (VSS) against its 1.8% share; total 3.58% func, 0.63% shift | sign-off `ir`, `make check-targets` |
| cells, estimated | about 23,000 a partition and 14,000 in the top | 19,464 synthesized, 26,861 placed | 14,306 synthesized, 42,077 placed | sign-off `size` |
| macros | 104 | 13 a partition | 104 in all | sign-off `macros` |
| coverage | 90% of lines and branches | 99.4%, 99.3% | 99.7%, 99.4% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 27 and 15 | 30 and 20 | sign-off `mutants` |
| scan shift, BIST and TAP on the final netlists | pass | 8 chains shift; BIST and TAP runs pass | 36 chains shift; BIST and TAP runs pass | `make scan-sim-top`, sign-off `gatesim` |
| power at the workload (RAMs at the requirement's figures) | | func 33.68 mW, shift 6.14 mW | func 278.2 mW, shift 53.0 mW | sign-off `power` |
| sign-off verdict | SIGNOFF PASS | PASS | FAIL: slack, clocks (slew at TT), electrical (1 pin), ir, drc | `signoff run` |

## Status

Closed:

* RTL of both levels at full size (8 partitions, 104 RAMs, `LANES` = 4), with its testbench (11 runs), the reference model and the Murphi models (`make model`, 35 runs, no counterexample).
* The partition passes the whole sign-off run, with both modes timed, and its shift-mode power and drop are within the limits.
* At the top, structure, crossings, LVS, power, bench, gate-level simulation, coverage, mutants, equivalence, routing and the levels check pass, and shift-mode power and drop are within the limits.
* GDS, LEF and Liberty (SS, TT, FF) of both levels, the final netlists, SPEF and SDC, and the chain descriptions. The own checks (scan shift, four-state reset, flat timing, targets) run on them, and each fails on its bad case.

Open, each in `signoff/pending` with its figure and cause:

* Top setup at func SS: -5.8 ps on 9 ends from partition 7's `done` output, and hold on the partitions' `eg_ready` inputs (-33.2 ps at SS, -6.3 ps at FF). The tree was balanced on global-route estimates, which put it about 200 ps later than extraction, so on extracted wires some partitions are clocked well after the top's registers. Balancing on extracted wires, as an ECO of the routed database, is the next step.
* Top clock slew at TT: 63.9 ps on 34 of 2,746 register clock pins, against 60 ps.
* Top IR drop: 2.49% on VDD and 2.26% on VSS, against the top's 1.8% share, so the total at 1.25 times the workload is 3.58% in functional mode (shift mode 0.63%). Widening the M7 straps helped little (2.68% to 2.49% on VDD) and broke the kit's M7 width and V6 spacing rules, which is the top's whole drc failure; the flow is back at 0.544 um straps, not yet run through a layout.
* One pin 0.3 ps over the 320 ps slew limit, and one shift-mode hold end at -0.02 ps.
* `make signoff` has run here step by step on a kept build folder, not yet once from a clean checkout.

The locked limits plan 46,000 cells a partition and 28,000 in the top, twice the requirement's 23,000 and 14,000; the project tracks the requirement's figures in its runs and lists the difference in `signoff/pending`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review, model notes |
| `rtl/` | RTL: `mcx_pkg`, the partition (`rtl/partition/`), the top (`rtl/top/`), wrappers (`rtl/lib/`) and the RAM simulation models (`rtl/models/`) |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol and of the partition pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock tree, routing and ECO stages of each level |
| `tools/` | the tool layer: command lines, synthesis script, versions and which tool runs each step |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, scan shift) |
| `tests/` | unit tests, test inputs written here (`tests/cases/`) |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`, which names them and the step that each runs), Verilator, OpenROAD, KLayout, Python 3, rumur for the models, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design and testbench checks and mutants at both levels, the partition flow through global placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, and the floorplan checks |
| `make partition`, `make top` | each level to GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make model` | the Murphi models (outside CI) |
