Metal-only ECO on the 1 GHz grade
=================================

Release 1.3 adds CONTROL bit 3 (``mig_req``, the BTH MigReq bit in every
header) to the grade in metal alone, on the grade's routed release 1.2
database and its spare cells (specification, section Metal-only ECO on the
1 GHz grade). ``make GRADE=1g mig-gds`` builds it in build/ackgen_1g_eco and
``make GRADE=1g mig-signoff`` signs it off. Figures below are from the
``--record`` run on commit 5c763ab unless a run is named. The release run of
commit 3d72f0d (``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone,
110 minutes) rebuilt the same final DEF byte for byte and gave the same
figures, with SIGNOFF PASS for all four levels
(``runs/signoff_release13_excerpt.txt``).

Start
-----

The ECO starts from the grade's routed database as ``make`` rebuilds it.
``make check-base-fingerprint`` passed before every run: 309,279 cells,
181,507 connections and 394 ports as in release 1.2's fingerprint. The same
check failed on a copy of a small layout with one cell moved and on one with
a pin rewired (``make check-cases``).

Nets found and how
------------------

``flow/metal_eco_nets.py`` finds each net in the fan-in of named registers
(the ring registers' D pins, the header's queue and output register bits),
takes its sources from the netlist's structure, and evaluates its function
over every combination of them against the function written from the RTL.
Of the copies of a function, a tap takes the one with a buffer or inverter of
size 4 or more, the most slack and the shortest wire.

.. list-table:: Nets that the ECO connects to
   :header-rows: 1

   * - Function
     - Net, driver
     - Sources, proved over
   * - core reset
     - ``net2507``, INVx8
     - 1, 2 values
   * - CONTROL write (both polarities)
     - ``u_ring.u_regs._0378_``, INVx1, and ``_0377_``, OR2x2
     - 13, 8,192 values
   * - CONTROL address, complement
     - ``u_ring.u_regs._0031_``, OR3x1
     - 8, 256 values
   * - request write
     - ``u_ring._096_``, INVx2
     - 1, 2 values
   * - accept, complement
     - ``u_ring.u_regs._0036_``, NAND2x1
     - 4, 16 values
   * - ID read, complement
     - ``u_ring.u_regs._0130_``, INVx1
     - 9, 512 values
   * - queue pop
     - ``net1490``, INVx5 (4 copies in the cone)
     - 9, 512 values
   * - output register load
     - ``net4627``, BUFx6f (3 copies)
     - 10, 1,024 values
   * - queue entry 0 to 3 write enables
     - ``net2679`` BUFx12f, ``net2976`` BUFx6f, ``net3343`` BUFx6f,
       ``net4629`` INVx11
     - 12, 4,096 values each
   * - queue read pointer bits
     - ``u_header._02940_`` and ``_00899_``, INVx1, with the registers' QN
     - 1, 2 values

``request_data[3]``'s QN and the answer registers' D drivers are taken by
name and structure. Each CRC bit's inversion net is one that every path from
its CRC registers into its queue entries and output register passes, checked
by a forward trace with that net cut, or one input of a gate of its XOR tree
that reaches that bit alone.

Cells against groups
--------------------

.. list-table:: Spare cells used, by group (grid point in um)
   :header-rows: 1

   * - Group
     - Cells
     - Use
   * - 0_4 (95, 10)
     - 1
     - ``answer_data[0]`` next state with ID bit 0
   * - 1_4 (95, 30)
     - 3
     - CONTROL read decode, read-back of ``mig_req``, ``answer_data[3]``
   * - 2_5 (114, 50)
     - 5
     - ``mig_req`` register, its write select and hold, the buffer at the
       tree's root, one CRC inversion
   * - 2_6 (134, 49), 2_7 (154, 50)
     - 3
     - queue read select
   * - 3_7 (154, 71)
     - 7
     - ``out_mig`` register, load and queue selects, their complements, the
       hold buffer, one CRC inversion
   * - 4_4 (95, 90), 4_7 (154, 90), 5_5 (110, 110), 5_6 (135, 110)
     - 33
     - one ``queue_mig`` register each with its load select, the enable's and
       ``mig_req``'s complements, a tree buffer, and 3 to 4 CRC inversions
   * - 3_4 (95, 77), 5_4 (93, 111), 5_7 (154, 110)
     - 25
     - CRC inversions, a tree buffer and ``mig_req``'s complement each

77 cells in 13 groups are used and 319 are left, with 30 spare flops. The
header region's grid points lie inside the keep-out, so the nearest groups
are 14 to 25 um from the finished CRC and the CRC work spreads over ten
groups.

Nets and layers changed
-----------------------

149 nets changed their pins and were routed again, in a scratch session that
held the other 44,355 nets' 979,824 shapes as special wiring, and spliced
into the edited DEF. Sign-off's ``frozen`` check counted no cell added,
removed, moved or resized and the base layers as at the start, and
``nets_rerouted`` within the goal of 150.

.. csv-table:: Layers that differ between the start's and the ECO's GDS (``make mig-layers``)
   :header: Layer, GDS, Start polygons, ECO polygons, Area that differs (um2)

   M2, 20/0, "206,134", "206,431", 8.23
   V1, 21/0, "1,691,053", "1,691,166", 0.22
   V2, 25/0, "228,506", "229,008", 0.60
   M3, 30/0, "123,666", "123,994", 15.16
   V3, 35/0, "89,744", "89,971", 0.45
   M4, 40/0, "67,690", "67,938", 27.35
   V4, 45/0, "76,355", "76,568", 0.41
   M5, 50/0, "25,059", "25,242", 29.32
   V5, 55/0, "26,192", "26,285", 0.30
   M6, 60/0, "13,042", "13,122", 27.52
   V6, 65/0, "55,555", "55,549", 0.13
   M7, 70/0, "4,218", "4,226", 6.81

No other of the 46 layers differs, so the base layers, M1, M8 and M9 are as
released. ``runs/ackgen_1g_eco_change.png`` draws the shapes that differ.

Timing of the new paths
-----------------------

.. csv-table:: Worst slack by endpoint group, grade release 1.2 against the ECO (sign-off, ``scripts/eco_timing.py``)
   :header: Endpoints, Check, Count, Before (ps), After (ps)

   whole block, setup SS, "15,622", +57.3, +57.9
   queue entries, CRC bits, setup SS, 184, +81.9, +84.2
   output register, CRC bits, setup SS, 46, +67.6, +68.9
   output register, all bits, setup SS, 138, +57.3, +57.9
   MigReq flops' D, setup SS, 6, none, +74.5
   answer bits 0 and 3, setup SS, 4, +397.0, +302.0
   header pins, setup SS, 139, +133.4, +124.5
   ``hdr_data[14]``, setup SS, 1, none (constant), +149.3
   whole block, hold FF, "15,620", +17.3, +17.5
   MigReq flops' D, hold FF, 6, none, +47.7
   MigReq flops' SI, hold FF (both modes), 6, none, +37.3
   flops after them, SI, hold FF, 6, +32.1, +32.1

The new shift paths keep at least +32.1 ps at FF, so no delay buffer was
needed on a chain. Every chain's next flop is on the used flop's own clock
leaf. The 16 chains hold 439 to 441 flops and flush (886 shift cycles).

What failed on the way
----------------------

The flow's extraction is named where sign-off did not run. The start has
+50.2 ps setup and +18.1 ps hold on it.

#. One buffer for all 23 inversions: slews of 420 ps at the far inversions,
   and -17.9 ps of setup on ``out_header[6]`` through ``mig_req``. The
   CRC nets that full adders drive had slews up to 386 ps where they were
   taken 30 um and more to a group. A buffer tree and a reach of 28 um for
   nets with weak drivers followed.
#. Taps of both polarities of each queue enable from the nearest copies,
   one an OR3: +12.2 ps on ``queue[2][23]``. Taps from strong drivers
   alone, with complements made in the group: +19.2 ps, then +41.2 ps, as
   the queue-pop select still loaded the worst ``out_header[91]`` path;
   with the copy that has the most slack, +50.1 ps.
#. A hold of +11.0 ps into ``out_mig``, from ``hdr_ready`` through the
   queue-pop select. The select now passes a spare buffer, and the six
   flops' D pins keep at least +47.7 ps at FF at sign-off.
#. A scan insertion next to another new flop took the tie net as its SI.
   Positions beside a spare are excluded now.
#. Inversions early in the CRC tree with ``mig_req`` at the end of a long
   tree: -92.3 ps (``out_header[23]``, a full adder's sum taken 52 um).
   The choice now keeps a net only where the start's slack and required
   time leave 110 ps after an estimate of the gate, the wire and
   ``mig_req``'s arrival at 700 ps.
#. The first whole sign-off (``build/signoff/try_eco1``) passed everything
   but ``equiv`` and ``rtl``: the four queue flops, which held complements
   with no reset, had no partner among the RTL's registers. Naming their
   output nets after the registers did not help; holding ``queue_mig``
   itself did (``equiv`` and ``rtl`` pass).
#. One rebuild ran under ``make`` without ``GRADE=1g`` and took the 800 MHz
   constraints. The ECO's rules now always use the grade's.

Sign-off and checks
-------------------

The ``--record`` run gave SIGNOFF PASS ``ackgen_1g_eco``, 30 passed (antenna,
rebuilt and levels not applicable). Setup +57.9 ps at SS, hold +17.5 ps at
FF, power 55.90 mW, 32,877 synthesized cells of the patched RTL, equivalence
and RTL proofs pass (``rtl`` rests 32 of 22,142 compare points, the CRC
registers among them, on random cycles, as on the grade), the bench catches
the four planted faults, and every project check passed on the layout,
including the clock (36.2 ps skew, 260.7 ps insertion), Vt (0.2%), SRAM power
(3.73 mW against 3.72), monitor ring (1,437 against 1,386 mW/mm2), scan and
flush, spare-cell and hand-off read-back.

What was not checked: the estimate that chooses inversion nets is not
timing, only a filter; sign-off's slack is what stands. The hold goal is met
by +2.5 ps.
