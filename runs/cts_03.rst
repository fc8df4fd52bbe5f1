.. ----------------------------------------------------------------------------
.. cts_03.rst    clock-aware scan order and layer reserve trial
.. ----------------------------------------------------------------------------

=======================================================
Run cts_03: clock-aware scan order, layer reserve trial
=======================================================

1. Setup
========

The run took the ``place_03`` database through the clock tree and global route on 8 threads, with
``flow/scan_stitch.tcl`` changed as below (commit ``13cfaca`` holds the change). A scratch session on the
same database measured the hold slack at every SI and D pin before and after the change, with the tree built,
the SDC read again with ``clock_tree_built`` set and parasitics estimated from placement. The global route of
this run was stopped in its repair, once its overflow was known, to leave the memory to ``route_02``.

2. Diagnosis
============

``cts_02`` put its hold misses on the shift paths. The scratch session on the tree of ``cts_02``'s scan
order counted the endpoints under the 10 ps hold margin as follows:

==============  ==============  ===============
Pin             Endpoints       Sum below 10 ps
==============  ==============  ===============
SI              9,553           -118.5 ns
D               1,847           -38.3 ns
==============  ==============  ===============

The chains ran by location alone, so they passed between registers behind the 508 clock gates and free
registers at almost every step. Those sit on separate branches of the tree, and the 5% derate on each
branch's 500 ps at the slow corner leaves no common path to credit. The registers of one gate share that
gate's own sub-tree, whose branches are only two buffers deep.

3. Change
=========

The stitch now orders each chain's strip by items. A clock gate's registers in the strip form one item at the
centre of their bounding box, ordered inside by their own serpentine, and each free register is an item of
its own. The strips, chain lengths, chain ends and synchronizer pairs are as before.

4. Results
==========

The same scratch session on the new order counted:

==============  ==============  ===============
Pin             Endpoints       Sum below 10 ps
==============  ==============  ===============
SI              1,570           -20.2 ns
D               1,735           -41.9 ns
==============  ==============  ===============

The flow's tree step then gave the lines below. Hold repair inserted 8,598 buffers, against 12,763 in
``cts_02``, and left hold within 3.1 ps of its 10 ps margin.

.. code-block:: text

   cts before repair: slow corner WNS -21.4 ps, TNS -21.4 ps, hold -74.2 ps
   cts before repair: fast corner WNS 334.4 ps, TNS 0.0 ps, hold -129.9 ps
   [INFO RSZ-0046] Found 3523 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8598 hold buffers.
   cts after repair: slow corner WNS 11.1 ps, TNS 0.0 ps, hold 7.2 ps
   cts after repair: fast corner WNS 333.3 ps, TNS 0.0 ps, hold -3.1 ps

The remaining SI endpoints are the entries to and exits from each gate's group, and the chains' first flops
behind the ``scan_in`` ports.

5. Layer reserve trial
======================

Global route kept 0.40 of M2, 0.30 of M3, 0.25 of M4 and 0.15 of M5 to M7 in reserve, to move wires off M2,
where ``route_01`` left most of its markers. After its twelve extra iterations it ended as follows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              791317        488265           61.70%             1 /  0 / 14
   M3             1299756        752522           57.90%             0 /  0 /  0
   M4             1086624        625460           57.56%             3 /  0 / 72
   M5             1350721        475209           35.18%             1 /  0 /  1
   M6             1021674        514920           50.40%             1 /  0 / 20
   M7             1098318         66440            6.05%             0 /  0 /  0
   Total          6648410       2922816           43.96%             6 /  0 / 107

Every overflow but one lies on a horizontal layer. The die is 1.6 times wider than tall, and the enqueue bus
runs from west to east, so horizontal demand binds. ``route_02`` keeps 0.30 of M2, 0.25 of M3, 0.15 of M4 and
M5, and 0.10 of M6 and M7.
