Murau-ACKGEN integration notes
==============================

ACKGEN is one flat hard block (``ackgen``) in ASAP7 with a core clock of
800 MHz. The chip carries two identical copies, one for each 400 Gb/s port.
Each copy takes receive-path decisions on its west edge, sends acknowledgment
headers on its east edge, and is set up through the register ring on its
south edge. Clock, reset and scan enter on the north edge. What is seen at
the ports and registers is given in the interface specification, and the
design itself in the block specification.

Measured figures (die size, timing, skew, IR drop, chain lengths) change from
run to run and are kept in the README, not here.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/ackgen/handoff/``.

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
     - FF, for hold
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
   * - IR maps
     - one picture for each rail
     - static drop in the virus run, on the plain grid and with the hot-spot
       straps

The SRAM macros have one typical Liberty view for all corners. Timing and
power figures that involve them are therefore estimates, and the block's
constraints derate the macros by 10% each way.

Outline and pins
----------------

The block is a rectangle of about 1.4:1, with signal wiring on M1 to M7 and
only power on M8 and M9. It occupies every layer up to M9, so the chip has no
route across it. Pins sit on the die edge, in bit order.

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 10 24

   * - Edge
     - Ports, in order
     - Layer
     - Pitch
     - Position
   * - west
     - ``dec_valid``, ``dec_ready``, ``dec_data[0]`` to ``[47]``, from south
       to north
     - M4
     - 0.576 um
     - centred on the edge
   * - east
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to ``[169]``, from south
       to north
     - M4
     - 0.384 um
     - centred on the edge
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data[0]`` to ``[63]``, ``ring_out_valid``,
       ``ring_out_ready``, ``ring_out_data[0]`` to ``[63]``, from west to
       east
     - M5
     - 0.384 um
     - centred on the edge
   * - north
     - ``clk``, ``rst_n``
     - M5
     - 0.576 um
     - above the spine, west of centre
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``, from west to east
     - M5
     - 0.576 um
     - centred 15 um east of ``clk``

The exact pin positions are in the abstract.

Supply and bumps
----------------

The block has one supply pair, VDD and VSS, with no level shifters or power
switches. Its grid ends in a mesh of 1.6 um straps on M8 and M9 at a pitch of
6.4 um, and the M9 straps are the power pins of the abstract.

The bumps lie on a 40 um grid in a checkerboard of VDD and VSS, with 16 um
pads. The grid is fixed to the die centre. The bump columns stand 20 um to
either side of the centre and then at a pitch of 40 um, and the bump rows at
the centre height and then at the same pitch. The bump just east of the centre is VDD.
A bump whose pad lies wholly on the die belongs to the block, and the
block was analysed with those bumps alone as its feed points, at three points
along each M9 strap under each pad. The chip must therefore place each copy
so that its bump sites fall on the chip bump grid with the same net at each
site.

Keep-out for the monitor
------------------------

A keep-out of 24 x 24 um is reserved for the chip's voltage and thermal
monitor, which the chip wants among our hottest logic. Its centre lies 40 um
east and 20 um north of the die centre, which is the middle of one bump cell.
The four pads around it then clear it exactly (8 + 24 + 8 = 40 um), and no
bump lies over it. The block places no cell in it, and no wire or supply
shape below M8 enters it. The standard-cell rows and their M1 and M2 rails
stop at its edges. The M8 and M9 mesh of the block crosses it. The scheduler
and its encoders are held in a region around its west, north and south sides,
and the header builder with its CRC trees is placed south of it.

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

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each is synchronized inside the block by two plain flip-flops in
its own domain, on both edges, so the chip needs no synchronizer of its own.
The registers behind them are reset synchronously, so a reset pin must stay
low for at least three edges of its own clock, with that clock running. A
reset of one domain alone is allowed in mid-traffic. A core reset keeps the
contexts and leaves the ring running, and a ring reset leaves the core
running with its registers. While a domain is in reset, its ports accept no
transfer. After ``rst_n`` rises, ``dec_ready`` stays low for the two cycles
of the synchronizer and the 128 cycles of the init pass, which writes the
idle state of every QP. The exact behaviour at the ports is in the interface
specification, section Resets.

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

Scan
----

In test mode (``test_mode`` 1) the SRAM outputs are forced to 0, and while
``scan_en`` is 1 no SRAM is accessed, so no chain captures an unknown. All
flops are on 16 chains from ``scan_in[i]`` to ``scan_out[i]``, balanced
within 5% for the chip's compressor. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clock pins driven at 10 ns in phase. Clock gates
are held open by ``scan_en``. At-speed capture uses the functional paths and
is covered by the functional timing.

The scan flops are SDFH cells, which have only an inverted output. The data
therefore inverts at each stage. A flop at an odd position holds the inverse
of the bit that was shifted in, and a chain of odd length inverts from
``scan_in`` to ``scan_out``. The ``ring_clk`` flops form the tail of the last
chain, and one lockup latch (DLLx1) stands where they join the ``clk``
flops. The latch is clocked like the flop before it and is open in the low
phase. It does not invert, adds no shift position, and is not listed in the
scan order.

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
   0	0	u_merge.g_entry[8].entry_data[2]$_DFF_P_	clk
   0	1	u_merge.g_entry[7].entry_data[2]$_DFF_P_	clk

The length of each chain, and with it the polarity, follows from its lines in
the file.

Register ring
-------------

Both copies are identical and have no address or strap of their own. The
ring master addresses a copy by the number of nodes between the master and
that copy. A request carries this count in its ``hops`` field. A node takes a request with ``hops`` 0 as its own and passes any other
request on with ``hops`` less one, and responses pass unchanged. For
example, on a ring that runs from the master to copy A, then to copy B and
back, copy A answers ``hops`` 0 and copy B ``hops`` 1. Any other node on the
ring must count hops in the same way, or the two copies would be addressed
wrongly. A passed word costs one ring cycle in each copy. Each copy handles
one own request at a time. The word format is in the interface
specification, section Register ring.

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
shared between them. The block takes the specification's limit of 3% per rail
at 1.25 times the power of the virus run, counting each SRAM at 3 mW, from
its bumps down to the cells. The drop from the chip's supply to our bumps
(package, bumps and the chip's own grid) comes on top of that. The chip's
grid must therefore keep its own drop, at the same power, within what is left
of the chip budget after our 3%. In the virus run the decisions rotate over
all banks with fresh PSNs, each decision makes an ACK due, and the output
does not stall. The measured drop of both rails, before and after the hot-spot
straps, is in the README and in the IR maps.

Flat timing across a hierarchy does not apply inside the block. The chip
times the two copies from the timing models and parasitics above.
