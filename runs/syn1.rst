==========================
syn1: first synthesis
==========================

Both levels were synthesized at 952 ps from the complete RTL at the slow
corner, the top with the slice as a black box carrying the slice's placed
slow Liberty. The cell counts, measured against the estimates of the
specification, are below.

=====================  =========  ==========  =========  ======  ==========
Level                  Estimate   Cells       Registers  SLVT    Slack
=====================  =========  ==========  =========  ======  ==========
``horntail_slice``     66,000     41,027      7,792      5.3%    +6 ps
``horntail``           35,000     40,480      7,666      5.1%    -68 ps
=====================  =========  ==========  =========  ======  ==========

The slack is synthesis' own estimate of the layout. The slice is 38% under
its estimate, so ``BANKS_PER_SLICE`` stays at 2. The top is 16% over, mostly
in the wake predictor's 256 hit counters (2,304 flip-flops), and stays well
under the ceiling of 70,000. The slice holds more flip-flops than the plan's
6,000 because every way group keeps its own 128-bit write-data register, so
that a parity free and an update in another group are written together.

Both netlists were proved equal to the RTL by the equivalence checker (exit
0). The early sign-off passed lock, sdc, constrained and exceptions at both
levels on these netlists.

Findings
--------

* The top's worst path ran from the core reset synchronizer to
  ``lookup_ready``, because the ready output is its register ANDed with the
  synchronized reset (review R13). Placement repair closed it (run r3,
  +41 ps on ``lookup_ready[5]``).
* The scan bypass of the reset synchronizers was built as a glitch-free
  OA222 with a consensus term, so ``core_rst_n`` stayed in the reset cone of
  4,527 registers with ``test_mode`` held low, and the crossing check
  failed. The bypass is now an inverter and an AO22 instantiated in
  ``hts_reset_mux`` (commit ``156cacd``).
* ``mbist_active`` and ``mbist_addr`` drive thousands of loads unbuffered in
  the netlist. Placement repair buffers them (run r3).

Not run: gate-level simulation, the crossing check on the slice.
