Scan chains ordered by clock leaf (trial)
=========================================

The scan chains are stitched after global placement, by location: seven core
chains of equal west-to-east shares, each a serpentine in 5 um columns. The
clock leaves are built later, at the tree step, where every clock gate is
split into copies of at most 12 registers and every free-running register is
put behind a leaf buffer of at most 12. A chain therefore hops between leaf
drivers. In run 7's final database 11,416 of the 15,265 chain links joined
flops on different leaf drivers, and of the 6,613 hold buffers 4,270 drove a
scan input directly (2,107 more drove other hold buffers). The worst hold
path of run 7's sign-off also ended on a scan input.

We tried a restitch at the tree step, right after the leaves are formed. It
keeps each chain's flops, head and tail and the synchronizer pairs, groups
the flops between head and tail by leaf driver, orders the groups by
location and walks each group nearest first. Only scan inputs are rewired.
The trial ran the tree step on run 7's placed database, 4 threads, against
the unchanged flow on the same files, which reproduced run 7's tree step
exactly.

.. list-table::
   :header-rows: 1

   * - Tree step on run 7's placement
     - Stitched by location
     - Restitched by leaf
   * - Links across leaf drivers (of 15,265)
     - 11,416
     - 2,156
   * - Hold buffers inserted
     - 5,865
     - 1,881
   * - Hold buffers driving a scan input
     - 4,008
     - 542
   * - Hold endpoints before repair
     - 4,939
     - 1,455
   * - Worst setup after the step
     - +4.12 ps
     - +0.02 ps
   * - Worst hold after the step
     - +7.40 ps
     - +8.74 ps
   * - Scan link wire length (Manhattan)
     - 30.1 mm
     - 43.0 mm
   * - Scan shift simulation, 8 chains
     - pass (run 7)
     - pass

The restitch removes most scan-input hold paths at their cause, as
expected. It also lengthens the scan wiring by 43%, and several scan links
now ride on flop outputs that carry functional paths, so their extra load
cost setup (one path in the response arbiter lost 5.4 ps). Repair closed the
tree step at +0.02 ps of setup instead of +4.12 ps.

The restitch was therefore not kept in the flow. The clean sign-off run of
this round was started before the trial ended and uses the stitch by
location, and a restitch that has not been through routing should not
replace it. The code is kept in the repository's history (the commit before
the one that takes it out). The next attempt should weigh a flop's
functional load when it picks the order within a group, and be judged at
global route. Routing, the ECO round and sign-off were not run on the
trial.
