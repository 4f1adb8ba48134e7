Top: sign-off passes after the flavour trims
============================================

Commit f3ee83e adds two last trims to the hold ECO stage, and neither changes a wire. First, the
cells on every path under 10 ps at func SS step to faster flavours, working back from the end, as
long as the end gains and hold through each cell keeps its margin. Second, each partition's clock
delay and balance buffers step towards the tighter of its inputs and outputs. The top was rebuilt
from the ECO stage on, with 8 threads, and run top-10's layout is otherwise unchanged. The first
trim swapped 1,733 cells and the second 994. Eight partition clock buffers were stepped.

The trim started at 5 ps and took only the worst 200 ends. On that layout, a run of the slack check
alone read u_partition7/done_slot[5] to u_spine.done_slot[54] at -3.8 ps. The flow had read that
path at +4.7 ps and had not trimmed it. The flow's quick extraction is a few ps off on the long
spine paths, so the goal is now 10 ps and the trim takes up to 2,000 ends.

Whole sign-off run of mcx_top (``make signoff-top SIGNOFF_FLAGS=--record``, 8 cores):

.. code-block:: text

   SIGNOFF PASS mcx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.000602 ns (at least 0), eg_ready[21] to u_partition5/eg_ready[1]
   hold/func/FF 0.00041 ns (at least 0), ahb_hwdata[5] to u_registers.base_low[3]$_SDFF_PP0_/D
   slew/func/TT 52.023 ps (at most 60); port_skew/func/SS/clk 0.03001 ns (at most 0.05)
   drop/VDD 1.6164 % (at most 1.8); drop/VSS 1.5004 % (at most 1.8)

Other figures: hold +14.0 ps at SS and +10.3 ps at TT. Shift mode: setup +128.3 ps at SS and hold
+5.6 ps at FF. Power is 276.3 mW at the workload and 53.0 mW in shift mode, where the shift drop is
0.302% and 0.309%. There are 14,418 synthesized cells and 44,932 placed, with 8.5% SLVT. Mutants
caught: 30 of 30 and 20 of 20.

The project's own checks ran on this layout and passed: scan shift (8 and 36 chains), the
four-state reset check, flat timing and the targets (11 of 11). Flat timing gave setup +14.0 ps at
func SS and hold +8.3 ps at FF. The targets gave 53.67% partition utilization and a total drop of
2.56% and 2.55% in func, 0.45% and 0.46% in shift. Every bad case failed.

The margins are thin: +0.6 ps of setup at one partition input and +0.4 ps of hold at one AHB
input. Runs top-09 and top-10 show why the partitions' ports and the head's inputs sit in windows
of a few ps under 5% OCV.
