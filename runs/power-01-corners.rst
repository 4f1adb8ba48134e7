Power at each corner
====================

``make power-corners THREADS=4 CHECK_THREADS=4`` ran on the layouts of release 1.0 (both final DEF
files and netlists are the same files as the release run's) at commit f75ed52 with the power
scripts of the commit that adds this record. It took 16 minutes: four gate-level runs of the bench
that write switching activity (test=workload and test=shift, each for partition 0 and for the top's
own cells), then twelve OpenROAD sessions, one for each level, mode and corner.

.. code-block:: text

   level      mode   corner   cells_mW    leak_mW    rams_mW   total_mW current_mA
   partition  func   SS          4.675      0.125     27.500     32.175       51.1
   top        func   SS          6.286      0.895    220.000    263.688      418.6
   partition  func   TT          5.766      0.015     27.500     33.266       47.5
   top        func   TT          6.880      0.124    220.000    273.011      390.0
   partition  func   FF          7.415      0.009     27.500     34.915       45.3
   top        func   FF          8.765      0.075    220.000    288.083      374.1
   partition  shift  SS          2.379      0.106      2.600      4.979        7.9
   top        shift  SS          3.740      0.730     20.800     43.569       69.2
   partition  shift  TT          2.880      0.012      2.600      5.480        7.8
   top        shift  TT          3.820      0.103     20.800     47.662       68.1
   partition  shift  FF          3.698      0.008      2.600      6.298        8.2
   top        shift  FF          4.856      0.063     20.800     55.239       71.7

For the top, cells and leakage are its own cells and RAMs its 104 instances; the total adds the 8
partitions at the partition's total. Sign-off's figures at TT are 33.47 mW (partition, func),
6.14 mW (partition, shift), 276.3 mW (top, func) and 53.0 mW (top, shift): the estimate is 0.6% and
1.2% below in functional mode and 11% and 10% below in shift mode.

Three attempts came before these figures, on the same layouts:

* Activity read by OpenROAD's own SAIF reader annotated only the partition's 875 ports, since it
  matches SAIF nets to pins, and this netlist is flat. The table of net activity
  (``scripts/saif_nets.py``) now sets each net's driver.
* Activity given per clock period was read against the fastest clock of the mode. Shift mode's
  constraints define the fabric clock too, so the scan clock's activity counted tenfold (partition
  21.2 mW in shift at TT). A density per ps has no clock, and gives the functional figures unchanged.
* A four-state run from X, with no random start of the registers, left 20,667 of the partition's
  32,300 nets unknown for over half the shift window, and read 4.47 mW (partition, shift, TT). With
  the registers started at random values 3,256 nets stay so, mostly behind the RAM models' read
  data, and that is the 11% still below sign-off's figure in shift mode.

The bad case (``make power-corners-bad``) removes one net from the partition's activity, which stops
its session, and the Macro line from a report, which stops the summary.
