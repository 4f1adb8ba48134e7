# donaghadee-mcx

donaghadee-mcx is the multicast write address expansion unit of a 32-port CXL 2.0 switch. It takes one posted memory write header per cycle from the ingress arbiter, matches it against the multicast BAR window, and broadcasts it to eight identical hardened partitions. Each partition serves four egress ports: it reads the group's overlay word, rewrites the address window and requester ID of every member's copy, checks per-ingress ordering, and queues the copy for the egress link layer. The top counts outstanding copies per payload slot and frees each slot once every copy is returned. The design is SystemVerilog, implemented in ASAP7 at 1.0 GHz with four staggered scan shift phases.

![Top-level layout: the head on the west edge, partitions 0 to 3 in the north row and 4 to 7 mirrored in the south row, the spine between them](doc/images/mcx_top.png)

## Targets and results

Figures are from the whole sign-off runs of commit f3ee83e, built by `make` with 8 threads in a cache folder: run partition-09 (`mcx_partition`, built to the same layout since commit 3b0c71b) and run top-11 (`mcx_top`), the shift-mode runs `mcx_partition-shift` and `mcx_top-shift` (each partition counted at its 6.14 mW), and the project's own checks on the same layouts. The last `make signoff` from a clean checkout was run top-06 (commit d9c2215). The run records are in `runs/`, and `runs/signoff.csv` holds the figures of both whole runs.

| target | required | partition | top | source |
| --- | --- | --- | --- | --- |
| fabric clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, setup slack at least 0 | +20.3 ps | +0.6 ps | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +40.2 ps, +9.3 ps | +14.0 ps, +0.4 ps | sign-off `slack` |
| shift mode, four phases at 100 MHz | setup at SS and hold at FF at least 0 | +299.5 ps, +14.8 ps | +128.3 ps, +5.6 ps | sign-off `slack` |
| flat timing across the levels, both modes, SS and FF | at least 0 | | +14.0 ps setup at SS, +8.3 ps hold at FF | `make flat-timing` |
| throughput | 1 header and 32 copies a cycle | 1.000 and 32.000 | | bench `workload` |
| latency, header to every member's queue | at most 10 cycles | 9 cycles | | bench `workload` |
| SLVT share of cells | at most 25% | 2.5% | 8.5% (block 3.5%) | `make check-targets` |
| partition outline and utilization | 2:1 at 54% | 182.52 x 91.26 um, 53.67% | | `make check-targets` |
| channels between partitions | at most 10 um | | 5 um, spine 10 um | `make check-targets` |
| static IR drop per rail at 1.25 times the workload, partition plus top | at most 3% in each mode | 0.434% (VDD), 0.538% (VSS) func; 0.055%, 0.057% shift, at 1.0 times | top 1.62% (VDD), 1.50% (VSS) func, 0.30% and 0.31% shift; total 2.56% func, 0.46% shift | sign-off `ir`, `make check-targets` |
| clock slew at TT | at most 60 ps | 26.0 ps | 52.0 ps | sign-off `clocks` |
| cells, estimated | about 23,000 a partition and 14,000 in the top | 19,222 synthesized, 27,503 placed | 14,418 synthesized, 44,932 placed | sign-off `size` |
| macros | 104 | 13 a partition | 104 in all | sign-off `macros` |
| coverage | 90% of lines and branches | 99.4%, 99.3% | 99.7%, 99.4% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 28 and 18 | 30 and 20 | sign-off `mutants` |
| scan shift, BIST and TAP on the final netlists | pass | 8 chains shift; BIST and TAP runs pass | 36 chains shift; BIST and TAP runs pass | `make scan-sim-top`, sign-off `gatesim` |
| power at the workload (RAMs at the requirement's figures) | | func 33.47 mW, shift 6.14 mW | func 276.3 mW, shift 53.0 mW | sign-off `power` |
| sign-off verdict | SIGNOFF PASS | PASS | PASS (29 checks) | `signoff run` |

## Status

Closed:

* RTL of both levels at full size (8 partitions, 104 RAMs, `LANES` = 4), with its testbench (11 runs), the reference model and the Murphi models (`make model`, 35 runs, no counterexample). RTL freeze holds since run top-04, with one change since for a timing report: the AHB slave registers address and size as they come and decodes them in the data phase (runs top-06 and top-09), with the same behaviour at its ports.
* The partition passes the whole sign-off run at its 54% outline (53.67% measured), both modes timed, with its shift-mode power and drop within the limits.
* The top passes the whole sign-off run (run top-11, SIGNOFF PASS, 29 checks), with setup at SS and hold at FF met by thin margins (+0.6 ps and +0.4 ps), clock slew at TT at 52.0 ps, and drop, LVS and drc clean.
* The own checks (scan shift, four-state reset, flat timing, targets) pass on the final layouts, 11 of 11 targets among them, and each fails on its bad case.
* `make signoff` rebuilds both levels to GDS and runs the sign-off command and the own checks (last run from a clean checkout: run top-06, about 2 hours 20 minutes on 8 cores).
* GDS, LEF and Liberty (SS, TT, FF) of both levels, the final netlists, SPEF and SDC, and the chain descriptions.

Open:

* The top's margins are a few ps: the partitions' ports and the head's AHB and ingress inputs stand in windows set by the port budgets and 5% OCV on some 0.9 ns of the top's clock tree, with no common path to take back at a port (runs top-09 to top-11). The flow's last trims by flavour close them. The flow's quick extraction reads long spine paths a few ps better than sign-off does.
* Four mutants of the partition's draw survive, which no port can show: a parity input over RAM bits that are always written 0 outside BIST (19), the queue's empty flag in the one cycle after a write, when the copy's outstanding bit is set either way (22), and two changes to the reporting of a BIST mismatch, which the RAM models never produce (97, 98).

The sign-off limits give each level a cell ceiling at twice the specification's estimate (46,000 a partition and 28,000 in the top) for the size check. The estimate itself is tracked by the project's own target check: the partition synthesizes at 19,222 cells against about 23,000, and the top at 14,418 against about 14,000. The partition's outline is a goal of the limits too (at most 16,700 um2, width over height 1.98 to 2.02), which its 182.52 x 91.26 um meets.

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
