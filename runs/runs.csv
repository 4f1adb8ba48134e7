run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
partition-01-cts-outline,partition,cts,0.0081,0,0.0150,,,4127,first tree and hold repair at 58.4% utilization; outline resized from 8606.2 um2 after hold repair
partition-02-ram-pin-access,partition,route,0.0349,0,0.0063,0,0,4239,detailed route stopped on 2809 RAM pins off the M4 tracks; RAMs placed on track
partition-03-port-buffers,partition,signoff slice,0.0510,0,0.0051,0,0,4239,slack and clocks pass; electrical failed on 10 ports without a buffer
partition-04-first-signoff,partition,signoff,0.0666,0,0.0114,0,0,4240,FAIL: structure; crossings; ir 0.718%; record
partition-05-ir-grid,partition,signoff slice,0.0429,0,0.0128,0,0,4232,RAM power from the specification alone; M5 straps at 2.7 um; ir 0.419%
partition-06-signoff-open,partition,signoff,0.0429,0,0.0128,0,0,4232,OPEN: crossings reset/rst_n pending an RTL change to the reset synchronizer
partition-07-signoff-pass,partition,signoff,0.0673,0,0.0098,0,0,4279,PASS in both modes; shift power 6.14 mW and drop 0.061%
top-03-first-signoff,top,signoff,-0.1080,-6.175,0.0054,0,,4671,FAIL: structure; crossings; ir 9.29%; drc and lvs from the merge; slack; clocks; electrical; levels
top-04-signoff,top,signoff,-0.0058,-0.029,-0.0332,0,52606,4783,FAIL: slack; electrical (1 pin); clocks slew at TT; ir 2.49%; drc from the 1.088 um M7 straps; shift 53.0 mW 0.458%
partition-08-outer-hold-budget,partition,signoff,0.0171,0,0.0110,0,0,4350,all checks but record passed; slack figures renewed; outer inputs held 50 ps ahead, spine outputs at 650 ps and 12 fF
top-05-clock-trim-and-grid,top,signoff-partial,0.0002,0,-0.0025,0,22840,,FAIL in part: hold at FF on 15 head port inputs; lvs wells from moved taps; V6 spacing in the rails' via stacks; drop 1.55%/1.52%; setup, slew and shift hold pass
top-06-clean-checkout-signoff,top,signoff,-0.0005,-0.0005,0.0016,0,0,4960,FAIL: slack (1 end at -0.5 ps and a stale pending row) and clocks (slew 70.6 ps at TT on 54 pins); 27 checks pass incl. drc lvs ir; make signoff from a clean checkout of d9c2215; partition PASS
top-07-balance-buffer-drive,top,final,-0.1761,,0.0046,0,,,two trials of stronger balance buffers ahead of leaf buffers after the arrival balance; TT clock slew 69.3 and 65.2 ps; the second lost setup; taken back; no sign-off run
top-08-balance-leaf-driver,top,final,0.0022,,0.0062,0,,,BUFx4f ahead of leaf buffers inside the balance rounds; TT clock slew read at 62.1 ps on 17 pins; no sign-off run
partition-09-outline-54,partition,signoff,0.0203,0,0.0093,0,0,4316,PASS; outline 182.52 x 91.26 um sized from run partition-08's final area at 54%; crossing entry names the overlay word register that now ends one chain
top-09-port-windows,top,eco,-0.0120,,0.0080,0,,,trials on the new partition outline: west port buffers in the head; registered AHB inputs; delay cells for hold; tree slew and leaf size; B kept at -12.0 ps setup (eg_ready into partitions); no sign-off run
top-10-signoff,top,signoff,-0.0023,-0.0050,0.0004,0,0,4845,FAIL: slack open (3 ends within 2.3 ps: partition done_slot outputs and one eg_ready input) and a stale clocks pending row; 27 checks pass; clock slew at TT 52.0 ps; own checks pass incl. partition utilization 53.67%
top-11-signoff-pass,top,signoff,0.0006,0,0.0004,0,0,4845,PASS: 29 checks; flavour trims of the last paths and partition clock buffers; setup +0.6 ps (eg_ready into partition 5) and hold +0.4 ps at FF; own checks pass
top-12-clock-trunk,top,route,,,,,,,"trials, no sign-off run: five clock trunks measured routed before the ECO stages (worst outer-input window 4.5 ps against 21.5 ps for the tree builder's tree), kept the tree builder's tree; outer inputs at 490 ps in the partition (top -33.1 ps) taken back; ECO goals 14 and 16 ps gave +4.3 and +0.9 ps, not taken"
top-13-clean-signoff,top,signoff,0.0006,0,0.0004,0,0,4845,"PASS at both levels from a fresh clone of commit b9e48b6 with make signoff (1 h 58 min, 8 cores); layouts identical to runs partition-09 and top-11; own checks pass; partition mutants 29 of 30 and 20 of 20"
power-01-corners,both,power,,,,,,,"power at SS, TT and FF in both modes on the release 1.0 layouts (make power-corners): top func 263.7/273.0/288.1 mW, shift 43.6/47.7/55.2 mW; TT within 1.2% of sign-off in func, 10-11% below in shift"
release-1.0,both,signoff,0.0006,0,0.0004,0,0,4845,"release 1.0 (commit 70f2124): fresh clone of 50af758 with build/ empty; SIGNOFF PASS with --release for mcx_partition (29), mcx_partition-shift (29) and mcx_top (30, second run at 70f2124 after the first read the partitions power from the shift-mode run); mcx_top-shift power and drop only; own checks pass; hand-off 25 files"
top-14-hold-padding,top,signoff,0.0070,0,0.0046,0,0,3881,"hold repaired before routing on placement estimates (commit dfa3acf): egress hold buffers 14,319 to 24, top hold buffers 15,683 to 1,724, placed cells 44,932 to 31,369; whole run with --record SIGNOFF PASS (29 checks, 92.5 min); drc passed on --seed 2 to 5; partition flow unchanged after three margin trials"
hold-01-both-modes,both,analysis,,,,,,,"hold buffers by path in functional and shift mode on the release 1.1 layouts (commit 9e9b792): partition 2,278 of 4,904 not needed at 5 ps (1,405 on scan inputs, same slack in both modes); top 271 of 1,724, none for shift mode alone but 111 on scan_in (corrects run top-14); scan inputs at their own 10 ps margin: 722 fewer buffers, setup +21.9 ps, hold +8.8 ps (below +9.3), not taken"
release-1.1,both,signoff,0.0070,0,0.0046,0,0,3881,"release 1.1 (commit a773d48): one make signoff with --release from a fresh clone with build/ empty (3 h 41 min, 8 cores); SIGNOFF PASS for mcx_partition (29), mcx_partition-shift (29), mcx_top (30) and mcx_top-shift (30), every recorded figure equal; own checks pass; hand-off 25 files; top 31,369 placed cells (release 1.0: 44,932)"
top-15-routed-hold-and-control-trees,top,signoff slice,0.0002,0,0.0006,0,0,3779,"layout after the TAP status change (commits 97d5bd1 on ff5b52a): routed repairs pad hold only at missed ends (first layout 11,614 hold buffers, 4,474.9 um2) and delay cells on the scan_en and test_mode trees become buffers (47 scan-enable pins over the slew limit at SS); sign-off slice with --record on both top configurations"
release-1.2,both,signoff,0.0002,0,0.0006,0,0,3779,"release 1.2 (commit 3c8bfaa): one make signoff with --release from a fresh clone with build/ empty; SIGNOFF PASS for mcx_partition (29), mcx_partition-shift (29), mcx_top (30) and mcx_top-shift (30); own checks failed on the top SLVT share (28.6% against 25%)"
top-16-flavour-recovery,top,signoff slice,0.0002,0,0.0009,0,0,3779,"flavour recovery at the end of the hold ECO stage (commit 77ee9eb): SLVT cells with 50 ps of setup slack to LVT, then to RVT, none under 40 ps or over 150 ps of slew; top SLVT 9,260 to 1,354 of 32,369 cells (28.6% to 4.2%); the 4,620 egress port buffers had been made SLVT by the routed repair; sign-off slices with --record on both top configurations"
top-17-flavour-trim-goal,top,signoff slice,0.0137,0,-0.0009,0,0,,"flavour trim goal 30 ps with hold floors 4, 12 and 16 ps on run top-16 (sign-off slack only): setup +13.7, +13.7, +8.5 ps; hold at SS +0.3, +0.3, +0.2 ps (eg_ready[9]); hold at FF -0.9, +2.7, +4.3 ps; no trial lifts the worst margin; the flow keeps goal 16 ps and floor 4 ps"
release-1.3,both,signoff,0.0002,0,0.0009,0,0,3779,"release 1.3 (commit e89f276): one make signoff with --release from a fresh clone with build/ empty (13:54 to 19:06, 8 cores); SIGNOFF PASS for mcx_partition (29), mcx_partition-shift (29), mcx_top (30) and mcx_top-shift (30); own checks passed (top SLVT 4.2%); hand-off 25 files"
