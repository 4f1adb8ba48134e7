Partition detailed route: RAM pins off the M4 tracks
====================================================

The first detailed route stopped before routing anything:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_overlay.u_overlay_ram.u_macro/rd_out[0] (fakeram7_64x256).
   2809 pins have none ... 2809 pins of blocks lie on no track of their layer

Every RAM pin is an M4 shape at the west or east edge, centred 12 nm above a multiple of the 48 nm M4 pitch in the macro's own frame. The macro placement put each RAM exactly on a standard-cell row, and rows are 270 nm apart, so the pins came out 18 nm (overlay RAM, R0) and 26 nm (queue RAMs, MX and R180) off the M4 tracks. No row position puts the mirrored queue RAMs on track. The RAMs are now placed with ``place_macro`` adjusting the position, which moves each one up by less than one M4 pitch. The floorplan check now asks for pins on the M4 tracks in place of the row grid.

.. list-table::
   :header-rows: 1

   * - macro placement
     - pins without access
     - router violations
     - wire
   * - on the rows
     - 2,809
     - route not started
     -
   * - pins on M4 tracks
     - 0
     - 0 after 6 iterations (5.6 s)
     - 195 mm

Global routing before it showed 8 to 29 gcell edges over the adjusted capacity, all with free tracks, so there was no overflow. The router reports 12 markers among cells and blockages that it does not count, the first a short on M6 between the band's obstruction and the supply straps that run through it; sign-off's routing check, which reads the wires themselves, passed.
