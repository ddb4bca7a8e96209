First whole sign-off run
========================

The first whole run of the sign-off command on commit a092c63's layout took
24.5 minutes at 8 cores. It passed lock, size, placement, design, grid, LVS,
DRC (0 markers outside the stock rules), routing, parasitics, corners,
equivalence, power (41.86 mW) and IR drop (1.16% worst, against 2.4%), and
functional timing at every corner (setup +222 ps at SS, hold +2.2 ps at FF).
It failed on the following items.

* slack, ``output_setup/shift/SS: -0.266 ns, ring_in_data[53] to
  ring_in_ready``. A combinational path from the ring data to the ring's
  ready, which the shift budgets (5 ns in, 5 ns out, 10 ns period) leave
  nothing for. The ring node now has a one-word input register and a
  registered ready (commit 2a75432).
* slack, ``hold/shift/SS: -0.108 ns``, 155 endpoints, all on the ring request
  word into core registers. Every flop loads its scan input while shifting, so
  the crossing's bounds now apply in shift as in func.
* electrical, ``port_buffers: 17 ports meet logic with no buffer``. The flow
  never buffered ports, and placement now runs buffer_ports.
* crossings, ``unlisted: u_ring.u_node.head_data[33] to scan_out[15]``. The
  ring_clk flops formed the tail of the last chain. They now head the first
  chain, so every chain ends in clk.
* structure, ``32 constant outputs: hdr_data[0] and 31 more``. These are the
  constant BTH fields of an RC Acknowledge, now listed with that reason.
* bench, ``run test=ring: ring output order``. The interface left the order of
  a passed word and a response ambiguous. It now says that words leave in the
  order in which they entered the output, and the run was rewritten to it.
* record, ``no row in runs/signoff.csv``. Recorded from the third whole run.

A partial run (slack, electrical, crossings, structure) on the rebuilt layout
then passed slack in both modes at every corner (setup +256 ps, hold +10.5 ps),
crossings and structure. It showed 17 slew misses of 330 ps against 320 ps on
the test-enable pins of the cloned clock gates, which the clock stage adds after
the scan_en tree is built. The clock stage now repairs that net again.

Mutants, coverage and gate simulation could not judge anything in this run,
because every one of them needs all bench runs to pass first.
