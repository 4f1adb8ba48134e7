Top: the flavour trim's goal and hold floor against the margins
================================================================

Question: can the hold ECO stage's last trim by flavour lift the top's worst margins at sign-off
towards the 10 ps aim? On release 1.3's layout (run top-16) sign-off reads setup +0.2 ps, hold +1.3 ps
at SS and +0.9 ps at FF.

Where the setup slack goes
--------------------------

The worst setup path, ``u_partition3/done_slot[3]`` into ``u_spine.done_slot[24]``, was read term by
term in the flow's own timing session of the ``13_hold_eco`` database (extraction with the platform's
rules, func SS) and in sign-off's ``setup.rpt``:

.. list-table::
   :header-rows: 1

   * - term
     - flow
     - sign-off
   * - ``u_partition3/clk``, launch
     - 583.1 ps
     - 589.1 ps
   * - ``done_slot[3]``, the view's arc
     - 518.8 ps
     - 518.7 ps
   * - 16 buffers and their wires to the spine register's D
     - 622.0 ps
     - 634.8 ps
   * - capture clock pin, less uncertainty, plus reconvergence credit, less setup
     - 1,742.9 ps
     - 1,742.8 ps
   * - slack
     - +19.0 ps
     - +0.2 ps

The long wire from the partition at the north-east end to the spine reads 12.8 ps (2%) slower at
sign-off, and the launch clock 6 ps later. The flow read this path at +16.8 ps as partition 3's
output side, above the trim's goal of 16 ps, so the trim left it alone.

Trials
------

Each trial changed only the two settings below in ``flow/top/13_hold_eco.tcl``, on a copy of the
working build (stages up to ``12_eco`` unchanged), and was read by sign-off's ``slack`` alone.

.. list-table::
   :header-rows: 1

   * - trim goal, hold floor
     - setup at func SS
     - hold at func SS
     - hold at func FF
   * - 16 ps, 4 ps (the flow; run top-16)
     - +0.2 ps (``done_slot[3]`` into the spine)
     - +1.3 ps (``eg_ready[9]``)
     - +0.9 ps (``in_hdr[8]``)
   * - 30 ps, 4 ps
     - +13.7 ps (``eg_ready[1]`` into partition 0)
     - +0.3 ps (``eg_ready[9]``)
     - -0.9 ps (``in_hdr[8]``), fails
   * - 30 ps, 12 ps
     - +13.7 ps (``eg_ready[1]`` into partition 0)
     - +0.3 ps (``eg_ready[9]``)
     - +2.7 ps (``in_hdr[95]``)
   * - 30 ps, 16 ps
     - +8.5 ps (``eg_ready[1]`` into partition 0)
     - +0.2 ps (``eg_ready[9]``)
     - +4.3 ps (``ahb_haddr[3]``)

The trim swapped 122 and 6 cells in its two passes in the flow, and 385 and 26 at 30 and 16 ps.
A goal of 30 ps takes the output sides of partitions 2, 3 and 7 from 19.0, 16.8 and 26.3 ps to
33.1, 30.9 and 30.2 ps in the flow's read and lifts setup at sign-off by 8 to 14 ps. With the floor at 4 ps the trim took a cell of
``in_hdr[8]``'s path below sign-off's hold, which the flow had read 6 to 7 ps better; a floor of 12 or
16 ps keeps it. In every trial the hold of ``eg_ready[9]`` into partition 2 at SS stays between +0.2
and +1.3 ps, where the flow's worst hold at SS is 10.6 to 12.4 ps: the floor does not protect an end
that the flow reads some 10 ps better than sign-off.

That end was read term by term too, in the flow's session of run top-16's database and in sign-off's
``hold.rpt`` at func SS. Its input delay counts from a register's clock pin, whose early arrival both
read alike (766.8 and 766.2 ps), and the data reach ``u_partition2/eg_ready[1]`` at 807.0 and 806.3
ps. The capture clock at ``u_partition2/clk`` comes 8.7 ps later at sign-off (614.7 against 606.0
ps): 7.1 ps of it at the clock port itself (the port's driver into the port net, 30.2 against 23.1
ps), the rest along the trunk. Neither read gives a reconvergence credit here, since the launch side
is the input delay's reference. Sign-off extracts its own parasitics for each corner, where the flow
uses one set of rules for both; that may account for both terms, which was not checked. The flow's
timing of port windows has no term for them.

Result
------

No trial lifts the worst margin of the three: +0.2 ps (the flow), +0.3 ps, -0.9 ps, +0.2 ps. The
flow keeps its settings, and release 1.3 is run top-16's layout. The setup side is open to a goal of
30 ps with a floor of 12 ps (+13.7 ps); the aim of 10 ps then rests on the hold window of the
partitions' ``eg_ready`` inputs at SS, which the flow reads some 10 ps better than sign-off does.
