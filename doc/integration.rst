Murau-ACKGEN integration notes
==============================

ACKGEN is one flat hard block (``ackgen``) in ASAP7 with a core clock of
800 MHz. The chip carries two identical copies, one for each 400 Gb/s port.
Each copy takes receive-path decisions on its west edge, sends acknowledgment
headers on its east edge, and is set up through the register ring on its
south edge. Clock, reset and scan enter on the north edge. What is seen at
the ports and registers is given in the interface specification, and the
design itself in the block specification.

Release 1.1 is release 1.0 with a functional ECO (CONTROL bit 2 and the ID
value, see the interface specification, section Changes since release 1.0).
The ECO kept every port, pin, outline, placed cell and clock buffer of release
1.0 and added 61 cells. The figures in these notes come from the ECO's whole
sign-off run on commit 4904936 and from ``make handoff`` and
``make handoff-check`` on its database. Release 1.2 adds a 1 GHz grade of
release 1.1 for the same slot, release 1.3 changes that grade in metal
alone, and release 1.4 puts release 1.3's function at 800 MHz into a smaller
slot; their differences are in the last three sections. The README keeps the
targets against the latest results.

Hand-off views
--------------

The views of release 1.1 come from the ECO's layout. ``make signoff`` writes
them to ``build/ackgen_eco/handoff/`` after the ECO's sign-off run, because the
IR maps come from it, and ``make handoff`` with ``BUILD=build/ackgen_eco``
writes them again.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - View
     - File
     - Notes
   * - layout
     - ``ackgen.gds``
     - merged with the standard-cell layouts. The kit has no layout for the
       SRAMs, so they stay as empty cells (``fakeram7_128x64``,
       ``fakeram7_256x34``) to be filled at the chip level
   * - abstract
     - ``ackgen.lef``
     - outline, pins, power pins on M9, obstructions
   * - timing model, slow corner
     - ``ackgen_slow.lib``
     - SS, 0.63 V, 100 C
   * - timing model, fast corner
     - ``ackgen_fast.lib``
     - FF, 0.77 V, 0 C, for hold
   * - netlist
     - ``ackgen.v``
     - final, with scan chains, clock tree and repair cells
   * - parasitics
     - ``ackgen_slow.spef``, ``ackgen_fast.spef``
     - extracted from the routed wires, one file for each corner
   * - constraints, functional
     - ``ackgen_func.sdc``
     - clocks, port delays and the crossing bounds of the block
   * - constraints, scan shift
     - ``ackgen_shift.sdc``
     - both clocks at 10 ns in phase
   * - constraints for the models
     - ``ackgen.sdc``
     - the functional constraints without driving cells, from which the
       timing models were written
   * - scan order
     - ``scan_order.txt``
     - format under Scan
   * - spare cells
     - ``spares.txt``
     - name, cell, place and orientation of each spare cell; the header
       alone for release 1.1, which has none (see The 1 GHz grade)
   * - IR maps
     - ``ir_plain_VDD.png``, ``ir_reinforced_VDD.png``,
       ``ir_difference_VDD.png``, the same for VSS, with ``ir_maps.txt``
     - static drop in the virus run, before the supply reinforcement (plain
       grid) and after it, on one colour scale, and the change between them
       (estimates)

Each timing model was written in a session that had its own corner loaded
alone, from ``ackgen.sdc``. The clock pin therefore has no driving cell in the
models, and the chip's own clock driver adds its delay once. The setup and
hold figures of the model inputs already carry the block's 5% OCV, while the
clock-to-output arcs take the derate of the session that reads them.

The kit's extraction rules have one corner, so the two parasitics files hold
the same wires. The SRAM macros have one typical Liberty view for all
corners, and the block's constraints derate the macros by 10% each way. The
``comment`` of each model says so.

The SDC files of both modes source the SDC procedures of the sign-off command
(``at_mean_arrival``). They count the port delays from the register whose
clock arrival is nearest the mean of its clock, so a chip flow without them
must set that reference itself. ``make handoff-check`` prints the register
that they pick at the slow corner.

``make handoff-check`` reads the views back as the chip does. On the views of
that run every item passed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - What is compared
   * - ``handoff-files``
     - every view is there and not empty, the before, after and difference
       maps of each rail, and both models mark their SRAM figures as
       estimates
   * - ``handoff-gds``
     - one top cell ``ackgen`` of exactly the die, with only the two SRAM
       cells empty
   * - ``handoff-pins``
     - the abstract, both models and the netlist have the same 392 pins with
       the same directions, the abstract is 168.48 x 120.96 um like the die,
       every signal pin reaches the edge on M7 or below, and VDD and VSS are
       there
   * - ``handoff-timing``
     - each model against flat timing of the netlist with its own parasitics
       (``read_spef -path``), in one wrapper with a register on every block
       port, setup at SS and hold at FF, one corner per session. A model may
       be at most 5 ps optimistic at any port
   * - ``handoff-sdc``
     - each SDC file read on the netlist with the slow parasitics, with no
       object that it names missing
   * - ``handoff-scan``
     - each chain traced from ``scan_in[i]`` to ``scan_out[i]`` through the
       netlist against ``scan_order.txt``
   * - ``handoff-spares``
     - each cell of ``spares.txt`` at its place with its cell and orientation
       in the final layout, every spare cell of the layout listed, inputs on
       a tie-low cell, outputs open, spare flops clocked from the ``clk`` tree

The models were at most 0.8 ps optimistic (hold at FF, ``dec_valid``) and at
most 0.7 ps pessimistic against flat timing. No port path starts or ends at an
SRAM, so no port figure of the models rests on the typical SRAM view.

Outline and pins
----------------

The block is a rectangle of 168.48 x 120.96 um (1.39:1), with signal wiring on
M1 to M7 and only power on M8 and M9. It occupies every layer up to M9, so the
chip has no route across it. Pins sit on the die edge, in bit order. The
positions are the pin centres along the edge, from the south-west corner of
the die, as the abstract gives them.

.. list-table::
   :header-rows: 1
   :widths: 24 9 8 22 22 15

   * - Ports
     - Edge
     - Layer
     - First
     - Last
     - Pitch
   * - ``dec_valid``, ``dec_ready``
     - west
     - M4
     - y 46.380 um
     - y 46.956 um
     - 0.576 um
   * - ``dec_data[0]`` to ``[47]``
     - west
     - M4
     - y 47.532 um
     - y 74.604 um
     - 0.576 um
   * - ``hdr_valid``, ``hdr_ready``
     - east
     - M4
     - y 27.660 um
     - y 28.044 um
     - 0.384 um
   * - ``hdr_data[0]`` to ``[169]``
     - east
     - M4
     - y 28.428 um
     - y 93.324 um
     - 0.384 um
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``
     - south
     - M5
     - x 58.716 um
     - x 59.868 um
     - 0.384 um
   * - ``ring_in_data[0]`` to ``[63]``
     - south
     - M5
     - x 60.252 um
     - x 84.444 um
     - 0.384 um
   * - ``ring_out_valid``, ``ring_out_ready``
     - south
     - M5
     - x 84.828 um
     - x 85.212 um
     - 0.384 um
   * - ``ring_out_data[0]`` to ``[63]``
     - south
     - M5
     - x 85.596 um
     - x 109.788 um
     - 0.384 um
   * - ``clk``, ``rst_n``
     - north
     - M5
     - x 60.540 um
     - x 61.116 um
     - 0.576 um
   * - ``scan_en``, ``test_mode``
     - north
     - M5
     - x 66.348 um
     - x 66.924 um
     - 0.576 um
   * - ``scan_in[0]`` to ``[15]``
     - north
     - M5
     - x 67.500 um
     - x 76.140 um
     - 0.576 um
   * - ``scan_out[0]`` to ``[15]``
     - north
     - M5
     - x 76.716 um
     - x 85.356 um
     - 0.576 um

The decision and header links are centred on their edges (the die centre is
at 84.24, 60.48 um), and so is the ring. ``clk`` and ``rst_n`` sit above the
clock spine, west of the centre, and the scan group starts 5.2 um east of
``rst_n``.

Supply and bumps
----------------

The block has one supply pair, VDD and VSS, with no level shifters or power
switches. Its grid ends in a mesh of 1.6 um straps on M8 and M9 at a pitch of
6.4 um for each net, and the M9 straps are the power pins of the abstract.

The bumps lie on a 40 um grid in a checkerboard of VDD and VSS, with 16 um
pads. The grid is fixed to the die centre. The bump columns stand 20 um to
either side of the centre and then at a pitch of 40 um, and the bump rows at
the centre height and then at the same pitch. A bump whose pad lies wholly on
the die belongs to the block, which gives the block these 12 bumps (pad
centres, um).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row
     - x 24.24
     - x 64.24
     - x 104.24
     - x 144.24
   * - y 100.48
     - VSS
     - VDD
     - VSS
     - VDD
   * - y 60.48
     - VDD
     - VSS
     - VDD
     - VSS
   * - y 20.48
     - VSS
     - VDD
     - VSS
     - VDD

The block's IR analysis feeds the grid at those bumps alone, at three points
6 um apart along each M9 strap of the bump's net under each pad. The chip
must therefore place each copy so that its bump sites fall on the chip
bump grid with the same net at each site.

Keep-out for the monitor
------------------------

A keep-out of 24 x 24 um is reserved for the chip's voltage and thermal
monitor, which the chip wants among our hottest logic. It spans x 112.24 to
136.24 um and y 68.48 to 92.48 um, centred at (124.24, 80.48) um, 40 um east
and 20 um north of the die centre, which is the middle of one bump cell. The
four pads around it then clear it exactly (8 + 24 + 8 = 40 um), and no bump
lies over it. The block places no cell in it, and no wire or supply shape
below M8 enters it. The standard-cell rows and their M1 and M2 rails stop at
its edges. The M8 and M9 mesh of the block crosses it. The header unit, the
hottest logic of the virus run, with its queue and output registers, CRC
trees and the clock cells of its registers, is held within 12 um of it. In
the virus run that ring holds 2.05 mW at 1,189 mW/mm2, denser than 92% of the
same rings anywhere else in the block (``make check-monitor-ring``).

The block has no channel through which the monitor's wiring could reach the
keep-out below M8. Its signal and supply connections must be agreed with us
before the copies are placed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Pin
     - Period
     - Edge
     - Notes
   * - ``clk``
     - 1.25 ns
     - north
     - core clock, all core logic and the twelve SRAMs
   * - ``ring_clk``
     - 10 ns
     - south
     - register ring, asynchronous to ``clk``

Both clocks may come from any source and need no phase relation in
functional mode. The block makes no clocks of its own and has no divided
clocks.

The clock latency from each clock pin to the registers behind it was measured
on the final database, one corner per session, from an ideal edge at the pin
and without derates. The earliest figure is an early (min) arrival and the
latest a late (max) one, and the two differ by up to 14 ps at one register
even without derates.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 19 19 24

   * - Clock
     - Corner
     - Registers
     - Earliest to latest
     - Mean
     - SRAM clock pins, latest
   * - ``clk``
     - SS
     - 6,787
     - 182.3 to 222.0 ps
     - 201.1 ps
     - 222.9 ps
   * - ``clk``
     - FF
     - 6,787
     - 106.5 to 135.0 ps
     - 119.0 ps
     - 132.7 ps
   * - ``ring_clk``
     - SS
     - 252
     - 86.9 to 101.5 ps
     - 97.3 ps
     -
   * - ``ring_clk``
     - FF
     - 252
     - 52.4 to 61.2 ps
     - 58.3 ps
     -

The timing models carry the same figures as their clock tree arcs. With the
BUFx4 that the block's constraints put on each clock pin, sign-off measured a
mean arrival at the port registers of 218.9 ps (SS) and 127.2 ps (FF) for
``clk``, and 102.6 ps and 60.9 ps for ``ring_clk``. The port delays below
count from a register at about that mean.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each is synchronized inside the block by two flip-flops in its
own domain (``u_core_reset`` and ``u_ring_reset``), so the chip needs no
synchronizer of its own. The registers behind them are reset synchronously,
so a reset pin must stay low for at least three edges of its own clock, with
that clock running. A reset of one domain alone is allowed in mid-traffic. A
core reset keeps the contexts and leaves the ring running, and a ring reset
leaves the core running with its registers. While a domain is in reset, its
ports accept no transfer. After ``rst_n`` rises, ``dec_ready`` stays low for
the two cycles of the synchronizer and the 128 cycles of the init pass, which
writes the idle state of every QP. The exact behaviour at the ports is in the
interface specification, section Resets.

Port timing
-----------

The block was timed with these interface delays, counted from the mean
arrival of the clock at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - decision link and ``hdr_ready``
     - 500 ps
     - 625 ps (``dec_ready``)
   * - header link
     -
     - 625 ps
   * - register ring
     - 4.5 ns
     - 4.5 ns

The minimum delay is 0 at every port. Inside the block, the worst hold slack
at FF is 10.6 ps, with the 10 ps hold uncertainty already counted. That is all
the margin the block keeps, so the chip must meet the port budgets as they
stand and should confirm hold by flat timing where its clock driver at a
clock pin is slower than a BUFx4.

The next table turns the hold budget into what a chip register at the other
end of a port sees. It gives the worst hold slack at FF of each port group,
from the hand-off check, with the chip register clocked at the same instant
as the block's clock pin and no wire in between. A chip clock that reaches
that register d ps after the block's clock pin adds d to each input figure
and takes d from each output figure. For example, a register that launches
``dec_data`` must see its clock at least 68.7 ps after the block's ``clk``
pin at FF, or the path needs that much more delay, while a register that
captures ``hdr_data`` may see its clock up to 148.6 ps late.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Port group
     - Direction
     - Model
     - Flat netlist
   * - ``dec_data``
     - in
     - -68.7 ps
     - -68.8 ps
   * - ``scan_in``
     - in
     - -62.0 ps
     - -62.1 ps
   * - ``rst_n``
     - in
     - -50.7 ps
     - -50.7 ps
   * - ``hdr_ready``
     - in
     - -40.3 ps
     - -40.2 ps
   * - ``dec_valid``
     - in
     - -38.2 ps
     - -39.1 ps
   * - ``ring_in_data``
     - in
     - -14.5 ps
     - -14.6 ps
   * - ``ring_out_ready``
     - in
     - -12.8 ps
     - -12.8 ps
   * - ``ring_rst_n``
     - in
     - -10.5 ps
     - -10.6 ps
   * - ``ring_in_valid``
     - in
     - 7.8 ps
     - 7.8 ps
   * - ``ring_out_data``
     - out
     - 83.8 ps
     - 83.8 ps
   * - ``ring_out_valid``
     - out
     - 96.9 ps
     - 97.0 ps
   * - ``ring_in_ready``
     - out
     - 118.5 ps
     - 118.5 ps
   * - ``hdr_data``
     - out
     - 148.6 ps
     - 148.7 ps
   * - ``scan_out``
     - out
     - 153.3 ps
     - 153.4 ps
   * - ``dec_ready``
     - out
     - 169.2 ps
     - 169.9 ps
   * - ``hdr_valid``
     - out
     - 227.6 ps
     - 227.3 ps

The chip register in the hand-off check is a DFFHQNx1 with the 5% OCV and
10 ps hold uncertainty of the block. Of the ``hdr_data`` bits, the 32 that
carry constant BTH fields have no timing arc. ``scan_in[0]`` feeds a
``ring_clk`` flop, the head of chain 0, and the check holds the two clocks
asynchronous, so it does not time that input.

Scan
----

In test mode (``test_mode`` 1) the SRAM outputs are forced to 0, and while
``scan_en`` is 1 no SRAM is accessed, so no chain captures an unknown. All
7,038 flops are on 16 chains from ``scan_in[i]`` to ``scan_out[i]``, 14 of
440 flops and two (chains 2 and 8) of 439, which keeps them within 5% for the
chip's compressor. Release 1.1 added the ``credit_invalid`` register to chain
13 at position 399, so that chain went from 439 to 440 flops. Shift runs with ``scan_en`` and ``test_mode`` at 1
and both clock pins driven at 10 ns in phase. Clock gates are held open by
``scan_en``. At-speed capture uses the functional paths and is covered by the
functional timing.

The scan flops are SDFH cells, which have only an inverted output. The data
therefore inverts at each stage. A flop at an odd position holds the inverse
of the bit that was shifted in, and a chain of odd length inverts from
``scan_in`` to ``scan_out``, so chains 2 and 8 invert and the others do not.
Chain 13 inverted in release 1.0 and no longer does, so patterns for release
1.0 don't fit release 1.1.

The 251 ``ring_clk`` flops, the ring's reset synchronizer first, form the
head of chain 0. One lockup latch (DLLx1, ``scan_lockup_0_251``) stands
between position 250, the last ``ring_clk`` flop, and position 251, the first
``clk`` flop. The latch is clocked like the flop before it and is open in the
low phase. It does not invert, adds no shift position, and is not listed in
the scan order. Every chain ends on a ``clk`` flop.

The scan order is a tab-separated text file with one line per flop after a
header line.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Meaning
   * - ``chain``
     - chain number, 0 to 15, equal to the index of ``scan_in`` and
       ``scan_out``
   * - ``position``
     - position in the chain, 0 next to ``scan_in``
   * - ``instance``
     - flop instance, spelled as in the netlist
   * - ``clock``
     - ``clk`` or ``ring_clk``

The file begins like this, with one tab between columns. The flop on the
second line is the one that ``scan_in[0]`` loads directly.

.. code-block:: text

   chain	position	instance	clock
   0	0	u_ring_reset.first_stage$_DFF_P_	ring_clk
   0	1	u_ring_reset.q$_DFF_P_	ring_clk

The hand-off check traced every chain through the netlist and found it equal
to the scan order, flop by flop.

Register ring
-------------

Both copies are identical and have no address or strap of their own. The
ring master addresses a copy by the number of nodes between the master and
that copy. A request carries this count in its ``hops`` field. A node takes a
request with ``hops`` 0 as its own and passes any other request on with
``hops`` less one, and responses pass unchanged. For example, on a ring that
runs from the master to copy A, then to copy B and back, copy A answers
``hops`` 0 and copy B ``hops`` 1. Any other node on the ring must count hops
in the same way, or the two copies would be addressed wrongly. A passed word
costs one ring cycle in each copy. Each copy handles one own request at a
time. The word format is in the interface specification, section Register
ring.

Software can tell the releases apart by the ID register, ``0x41434B01`` in
release 1.0 and ``0x41434B02`` in release 1.1, which adds CONTROL bit 2
(``credit_invalid``, see the interface specification, section Registers).

After power-up, the contexts of the QPs in use must be loaded through the
ring before traffic starts, and again after each BIST run, because BIST
destroys them. A core reset keeps them.

Transmit path
-------------

The block builds each acknowledgment header and leaves three duties to the
transmit path. The protocol model checks the block with these duties
assumed, and without them the requester can see wrong acknowledgments or
stall for good.

* The responses of an RDMA READ must leave ahead of any later header of the
  same QP. A later ACK or RNR NAK covers all earlier PSNs, the READ
  included. A requester that gets it before the READ data must take it as an
  implied NAK and send the READ again. The block cannot prevent this, because
  the later header is due for its own reason.
* A duplicate READ must be carried out again, also while a NAK is
  outstanding for the QP. The block makes no response due for a duplicate
  READ, so if the transmit path ignored it, a lost READ response would never
  be repaired.
* The CRC field of the header must be folded into the ICRC. It is the CRC-32
  of the 16 header bytes alone, with byte 4 taken as 0xFF, as the interface
  specification, section Header word, defines. The ICRC covers the masked
  network headers ahead of the BTH as well, so the transmit path must combine
  our value with the CRC of those bytes (as zlib's ``crc32_combine`` does)
  rather than use it as a seed.

IR drop across the hierarchy
----------------------------

Static drop adds up through the levels of the hierarchy, so the IR limit is
shared between them. The block's share is the specification's whole limit of
3% per rail at 1.25 times the power of the virus run, counting each SRAM at
3 mW, from its bumps down to the cells. In the virus run the decisions rotate
over all banks with fresh PSNs, each decision makes an ACK due, and the
output does not stall.

The drop from the chip's supply to our bumps (package, bumps and the chip's
own grid) comes on top of the block's. The chip's grid and package must
therefore keep their own drop, at the same power, within what is left of the
chip budget after the block's 3%. The block does not use its whole share. At
the run's own power of 44.87 mW, sign-off measured 0.86% on VDD and 0.77% on
VSS, which is 1.07% and 0.96% at 1.25 times the power, since static drop is
linear in current. Without the supply reinforcement over the banks and the
hot tiles (the plain grid) the same run gives 1.11% and 1.08%. The feed points
are the 12 bumps of the table above, and the floorplan check holds the sign-off
configuration's feed points to them.

Estimates
---------

The kit has a typical Liberty view only for its SRAMs, and no layout. These
figures rest on it and are estimates:

* the power of the virus run, of whose 44.86 mW the SRAMs take 36.1 mW (the
  Liberty's figure plus the 0.72 mW per SRAM that the sign-off configuration
  adds for one access per cycle), and with it every IR drop figure and map;
* every timing path inside the block that starts or ends at an SRAM, which
  sign-off times and the models' port arcs do not hold;
* the SRAM cells of the GDS, which are empty.

The port figures of the timing models, the pins, the scan order and the clock
latencies do not pass through an SRAM and are not estimates. Flat timing
across a hierarchy does not apply inside the block. The chip times the two
copies from the timing models, or flat from the netlist with its parasitics,
and the hand-off check shows that the two agree within 0.8 ps at the ports.

The 1 GHz grade
---------------

Release 1.2 adds a second implementation of release 1.1 for the chip's faster
bin, ``ackgen_1g``, with the core clock at 1.0 ns. It drops into the same slot:
the outline, every pin with its layer and position, the keep-out, the bumps,
the macro placement, the function, the registers and the ID value
(0x41434B02) are those of release 1.1, and so are the scan ports, the polarity
rule and the format of the scan order. Its views come from its own database,
in ``build/ackgen_1g/handoff/`` after ``make signoff`` (or
``make GRADE=1g handoff``), under the same file names as the release's, and
``make GRADE=1g handoff-check`` reads them back with the same items and the
spare-cell list besides. The figures below come from the grade's whole
sign-off run and ``make handoff-check`` on commit 8eacf34; the release run of
commit e9e5ab1 built the same layout, byte for byte, and gave the same
figures.

.. list-table:: What differs for the chip
   :header-rows: 1
   :widths: 26 30 44

   * - Item
     - Release 1.1
     - 1 GHz grade
   * - ``clk`` period
     - 1.25 ns
     - 1.0 ns, in ``ackgen_func.sdc`` and both timing models
   * - crossing bound between the clocks
     - 1.25 ns
     - 1.0 ns, for the same reasons
   * - interface delays
     - 500 ps in, 625 ps out, ring 4.5 ns
     - unchanged, so the block keeps 465 ps from the decision pins to its
       registers and 340 ps from its registers to the header pins
   * - ``clk`` mean arrival at the registers (sign-off, SS / TT / FF)
     - see Clocks and resets
     - 230.5 / 169.0 / 134.1 ps
   * - setup at SS, worst port path
     - +179.1 ps block-wide
     - +57.3 ps, from ``hdr_ready``, which is also the block's worst path
   * - hold at FF inside the block
     - +10.6 ps
     - +17.3 ps, so the 4 to 6 ps that flat timing takes leave about 12
   * - power of the virus run
     - 44.87 mW, 36.1 mW in the SRAMs
     - 55.85 mW, 44.74 mW in the SRAMs (3.72 mW a macro at one access per
       cycle, the Liberty's 2.82 mW and 0.90 mW added)
   * - static IR at the run's power
     - 0.86% VDD, 0.77% VSS
     - 1.08% VDD, 1.02% VSS, so 1.35% and 1.27% at 1.25 times the power
   * - cells, standard-cell area
     - 40,938, 5,893.7 um2
     - 43,955 with 396 spare cells, 6,204.4 um2
   * - spare cells
     - none
     - ``spares.txt``, see below

The hand-off's IR maps and the hot-spot report of the grade come from its own
virus run, before and after the reinforcement.

Spare cells
~~~~~~~~~~~

The grade's base layers carry 36 groups of spare cells on a 20 um grid over
the standard-cell area, outside the keep-out and the macros, for changes in
metal alone. A group is a two-input NAND and NOR, two inverters, an AOI22, an
OAI22, an AO22 (with one inverter on its select it serves as a mux, which the
kit does not have), an XOR2, a buffer, a scan flop (SDFHx1) and a tie-low
cell, all LVT. ``spares.txt`` lists each cell with its name, cell, lower-left
corner in um and DEF orientation, and ``make handoff-check`` compares it with
the final layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Names
     - ``spare_<row>_<column>_<kind>``, row and column of the grid point, and
       the group's tie net ``spare_<row>_<column>_low``
   * - Inputs
     - all on the group's tie-low cell. A change cuts the input from the tie
       net and wires it to its new driver.
   * - Outputs
     - open
   * - Spare flops
     - clock pin on a leaf of the ``clk`` tree, balanced with the other sinks;
       D, SI and SE on the tie net. They are not on the scan chains, so the
       scan order does not list them.

A spare flop that a change puts to use is clocked already. It stays off the
chains unless the change also wires its SI and SE into a chain, and the scan
order must then be written again.

Release 1.3: MigReq on the 1 GHz grade
---------------------------------------

Release 1.3 is the 1 GHz grade with CONTROL bit 3 (``mig_req``), which sets
the BTH MigReq bit in every header and its share of the CRC, and the ID
register reads ``0x41434B03`` (interface specification, section Changes since
release 1.2). Only the grade has it, as level ``ackgen_1g_eco``. The 800 MHz
implementation stays at release 1.1, with ID ``0x41434B02`` and no bit 3. A
chip that needs the bit at 800 MHz can run the grade there, since its hold
figures do not depend on the period.

The change was made in metal alone on the grade's release 1.2 database. Its
cells, places, orientations and fill are those of release 1.2, so the base
layers, M1, M8 and M9 are unchanged. M2 to M7 and the vias V1 to V6 differ,
along 149 nets that were routed again, and every other net keeps its wires.
Ports, pins, outline, keep-out, bumps, clock tree and the timing at the ports
are as in release 1.2.

The change uses 77 spare cells in 13 groups: six flops (``mig_req`` beside
the CONTROL registers, four beside the header queue and one beside the
output register) and 71 gates, buffers and inverters. 319 spare cells are
left, 30 flops among them, in all 36 groups. The hand-off's ``spares.txt``
gains a sixth column, ``use``, which reads ``spare`` for a cell still free and
names the function of a used one. A used cell is wired as logic (its inputs off
the tie net, its output driving pins), and the six used flops are on the scan
chains. ``make handoff-check`` reads the list back in that form.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, release run of commit 3d72f0d)
     - 1 GHz grade, release 1.2
     - release 1.3
   * - setup at SS, worst path
     - +57.3 ps
     - +57.9 ps
   * - hold at FF
     - +17.3 ps
     - +17.5 ps
   * - port skew
     - 13.8 ps
     - 13.6 ps
   * - power of the virus run
     - 55.85 mW
     - 55.90 mW
   * - static IR at the run's power
     - 1.08% VDD, 1.02% VSS
     - 1.08% VDD, 1.02% VSS
   * - scan
     - 16 chains of 439 to 440 flops
     - 16 chains of 439 to 441 flops; the scan order is new
   * - cells
     - 43,955, 396 spare
     - 43,955, 77 of the spares used

The views of release 1.3 come from the ECO's database: ``make signoff``
writes them to ``build/ackgen_1g_eco/handoff/`` after the ECO's sign-off run.

Release 1.4: compact outline at 800 MHz
---------------------------------------

Release 1.4 is a third implementation, level ``ackgen_compact``, for a chip
slot about a fifth smaller. It has release 1.3's function at 800 MHz: CONTROL
bits 0, 2 and 3 (``credit_invalid`` and ``mig_req`` included) and the ID
``0x41434B03``, with the same ports, registers, pipeline of 11 cycles and
twelve SRAMs. Its constraints are the release's (``ackgen_func.sdc`` and
``ackgen_shift.sdc`` in the hand-off, 1.25 ns, 500 ps in and 625 ps out). The
views come from its own database: ``make signoff`` writes them to
``build/ackgen_compact/handoff/`` after its sign-off run.

The die is 151.20 x 108.00 um (16,330 um\ :sup:`2`, 1.40:1), with signal
wiring on M1 to M7 and only power on M8 and M9, as before. Every pin keeps its
edge, layer, pitch and order, and each group stays centred on its edge, so
only the coordinates change.

.. list-table:: Pin positions of release 1.4 (pin centres along the edge)
   :header-rows: 1
   :widths: 24 9 8 22 22 15

   * - Ports
     - Edge
     - Layer
     - First
     - Last
     - Pitch
   * - ``dec_valid``, ``dec_ready``
     - west
     - M4
     - y 39.900 um
     - y 40.476 um
     - 0.576 um
   * - ``dec_data[0]`` to ``[47]``
     - west
     - M4
     - y 41.052 um
     - y 68.124 um
     - 0.576 um
   * - ``hdr_valid``, ``hdr_ready``
     - east
     - M4
     - y 21.180 um
     - y 21.564 um
     - 0.384 um
   * - ``hdr_data[0]`` to ``[169]``
     - east
     - M4
     - y 21.948 um
     - y 86.844 um
     - 0.384 um
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``
     - south
     - M5
     - x 50.076 um
     - x 51.228 um
     - 0.384 um
   * - ``ring_in_data[0]`` to ``[63]``
     - south
     - M5
     - x 51.612 um
     - x 75.804 um
     - 0.384 um
   * - ``ring_out_valid``, ``ring_out_ready``
     - south
     - M5
     - x 76.188 um
     - x 76.572 um
     - 0.384 um
   * - ``ring_out_data[0]`` to ``[63]``
     - south
     - M5
     - x 76.956 um
     - x 101.148 um
     - 0.384 um
   * - ``clk``, ``rst_n``
     - north
     - M5
     - x 50.844 um
     - x 51.420 um
     - 0.576 um
   * - ``scan_en``, ``test_mode``
     - north
     - M5
     - x 56.604 um
     - x 57.180 um
     - 0.576 um
   * - ``scan_in[0]`` to ``[15]``
     - north
     - M5
     - x 57.756 um
     - x 66.396 um
     - 0.576 um
   * - ``scan_out[0]`` to ``[15]``
     - north
     - M5
     - x 66.972 um
     - x 75.612 um
     - 0.576 um

The die centre is at (75.60, 54.00) um. The bumps follow the same rule on the
smaller die, 4 x 3 on 40 um with 16 um pads and the same checkerboard as the
release's table: columns at x 15.60, 55.60, 95.60 and 135.60 um, rows at
y 14.00, 54.00 and 94.00 um, VSS at (15.60, 94.00) and alternating from
there. The IR figures feed the grid at these bumps alone. The keep-out for the
monitor is 24 x 24 um from x 103.60 to 127.60 um and y 62.00 to 86.00 um,
centred at (115.60, 74.00) um, 40 um east and 20 um north of the die centre,
with no cell, no wire and no supply below M8 in it and no bump over it. The
header builder and the update stage are held within 12 um of it, and in the
virus run that ring holds 2.45 mW at 1,416 mW/mm2, denser than all 330 rings
of the same size elsewhere in the block (``make check-monitor-ring``).

The block carries 396 spare cells in 36 groups, placed by region of logic
(output register and queue, header and CRC, intake, scheduler, spine, ring).
The hand-off's ``spares.txt`` has the grade's five columns and a sixth,
``region``, and a group's cells are named ``spare_<region>_<group>_<cell>``.
All are unused: inputs on the group's tie cell, outputs open, the 36 flops
clocked from the ``clk`` tree and off the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, ``--record`` run of commit 853c2cd's layout)
     - 800 MHz, release 1.1
     - compact outline, release 1.4
   * - die
     - 168.48 x 120.96 um
     - 151.20 x 108.00 um
   * - setup at SS, worst path
     - +179.1 ps
     - +170.6 ps
   * - hold at FF
     - +10.6 ps
     - +22.2 ps
   * - port skew
     - 15.4 ps
     - 9.4 ps
   * - power of the virus run
     - 44.87 mW
     - 44.94 mW
   * - static IR at the run's power
     - 0.86% VDD, 0.77% VSS
     - 0.91% VDD, 0.76% VSS
   * - scan
     - 16 chains of 439 to 440 flops
     - 16 chains of 440 to 441 flops, new scan order
   * - cells
     - 40,938
     - 43,104, 396 spare

The clock latency to the registers is 178.8 to 216.5 ps (mean 196.8 ps) on
``clk`` and 89.5 to 102.3 ps on ``ring_clk`` at the slow corner, and 107.5 to
132.4 ps and 54.2 to 61.6 ps at the fast corner, with the SRAMs' clock pins up
to 218.6 ps and 129.1 ps. The timing models were within 0.9 ps of flat timing
at every port (``make handoff-check``). Hold at FF inside the block has
+22.2 ps, about 12 ps more than the release, which leaves room for the 4 to
6 ps that flat timing at the top can take.

Release 1.5: power recovery on the compact outline
--------------------------------------------------

Release 1.5, level ``ackgen_compact_lp``, drops into release 1.4's slot with
about 0.76 mW less power. The die (151.20 x 108.00 um), every pin's edge,
layer and coordinates, the keep-out, the bumps, the function, the ID
``0x41434B03``, the registers and the constraints are release 1.4's. ``make
handoff-lef`` compares its abstract with release 1.4's, pin for pin and
shape for shape (the supply shapes on M8 and M9 included, obstructions left
out), and found them equal. The views come from its own database: ``make
signoff`` writes them to ``build/ackgen_compact_lp/handoff/``.

What differs from the compact outline is inside. Three clock gates hold the
clock off the 648 BIST capture registers, which load only during a BIST read,
and off the 159 registers on the core side of the ring (thresholds, CONTROL,
context staging and the answer), which load only on an accepted request or in
a core reset. Every register loads the same values in the same cycles as in
release 1.4, and the scan chains keep their length (16 of 440 to 441 flops)
and clock every flop in shift. The hand-off's scan order and spare list are
this layout's own, with the same format. The SRAM clocks stay ungated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, ``--record`` run of commit 6838ac6's layout)
     - compact outline, release 1.4
     - power recovery, release 1.5
   * - power of the virus run
     - 44.94 mW (36.1 mW SRAMs)
     - 44.17 mW (36.1 mW SRAMs)
   * - setup at SS, worst path
     - +170.6 ps
     - +154.5 ps
   * - hold at FF
     - +22.2 ps
     - +19.8 ps
   * - port skew
     - 9.4 ps
     - 14.5 ps
   * - static IR at the run's power
     - 0.91% VDD, 0.76% VSS
     - 0.92% VDD, 0.74% VSS
   * - monitor ring, virus run
     - 1,416 mW/mm2, bar 1,278
     - 1,485 mW/mm2, bar 1,137
   * - cells
     - 43,104, 396 spare
     - 43,735, 396 spare

The clock latency to the registers is 210.3 to 244.5 ps on ``clk`` at the
slow corner and 113.1 to 138.4 ps at the fast corner, with the SRAMs' clock
pins at 229.5 to 249.4 ps and 126.0 to 140.9 ps, a few picoseconds later than
release 1.4's. Hold at FF inside the block has +19.8 ps, which still leaves
room for the 4 to 6 ps that flat timing at the top can take. The timing
models were within 0.7 ps of flat timing at every port.

Release 1.8: ring requests in a core reset
------------------------------------------

Release 1.8 is release 1.5's slot with the repairs of releases 1.6 to 1.8,
level ``ackgen_compact_lp``. The die, pins, keep-out, bumps, registers,
constraints and ID are those of release 1.5, and ``make handoff-lef`` found
the abstract equal to release 1.4's again. For the chip's register driver
the difference is in the ring. A request that the core has not answered when
a core reset starts is answered with ``error`` 1 and data 0 and has no
effect, wherever it waits in the node, and a request that reaches the core
during a core reset or in the 32 ``clk`` cycles after it is answered the same
way in the usual handshake time. The words for other nodes keep passing
meanwhile. A driver must retry such a request once the core is out of reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, ``--record`` run of commit f729f99's layout)
     - power recovery, release 1.5
     - release 1.8
   * - power of the virus run
     - 44.17 mW (36.1 mW SRAMs)
     - 44.16 mW (36.1 mW SRAMs)
   * - setup at SS, worst path
     - +154.5 ps
     - +145.5 ps
   * - hold at FF
     - +19.8 ps
     - +19.4 ps
   * - port skew
     - 14.5 ps
     - 15.3 ps
   * - static IR at the run's power
     - 0.92% VDD, 0.74% VSS
     - 0.87% VDD, 0.79% VSS
   * - cells
     - 43,735, 396 spare
     - 43,305, 396 spare

The clock latency to the registers is 180.3 to 218.0 ps on ``clk`` at the
slow corner and 104.2 to 134.8 ps at the fast corner, with the SRAMs' clock
pins up to 235.1 and 137.1 ps. On ``ring_clk`` it is 80.0 to 92.0 ps and
48.4 to 56.1 ps. Each corner's timing model was written in a session of its
own, and the models were within 0.7 ps of flat timing at every port.
