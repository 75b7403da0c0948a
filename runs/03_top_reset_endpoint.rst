Top global placement stopped on an unconstrained endpoint
=========================================================

The first global placement of the top stopped at its constraint check::

  Warning: There is 1 unconstrained endpoint.
    u_core_reset_sync/first_stage$_DFF_P_/D
  Error: global_place.tcl, 143 check_setup: Warning: There is 1 unconstrained endpoint.

``core_rst_n`` is asynchronous, and the SDC bounded it with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold`` only. OpenSTA starts no path at an
input that has no input delay, so the bound applied to nothing and the synchronizer's
first stage had no arrival.

The SDC now gives ``core_rst_n`` an input delay of 0 on ``core_clk`` in ``func``. The
bound of one core period replaces the clock-based check on that path, so the delay only
gives the path its start. In the test modes the synchronizer is bypassed and the pin has
the ordinary test budget.

==============================  ==========  =========
Top, global placement           Before      After
==============================  ==========  =========
Unconstrained endpoints         1           0
Stage reached                   stopped     passed
==============================  ==========  =========
