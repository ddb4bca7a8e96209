# Crossings added by the repairs of release 1.6

# Core reset hold to the ring node, which answers a request cut by a core reset itself
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.answer_hold"]
reason = "level that stays high for 32 clk cycles after a core reset, clk to ring_clk"
