Sign-off after the first change pass
====================================

``signoff run signoff/pignut_tde.toml -j 14 --record`` on the GDS of the
change stage's first pass (run 009), with the func SDC of commit
``4724ae0``. It was stopped in drc once the second pass had replaced the
GDS; every other check had reported.

Compared with run 008: hold passed at ss and the scan-port and clock-slew
misses were gone; setup was down to two endpoints and hold to one::

    fail setup/func/ss_100C_1v60: -0.38592 ns (at least 0), u_dft/product_first$_DFF_P_/Q to u_dft/accumulator[3][38]$_DFFE_PP_/D; 2 of 14352 endpoints miss
    fail hold/func/tt_025C_1v80: -0.028282 ns (at least 0), u_dft/u_twiddle1/port0_address_q[3]$_DFF_P_/Q to u_dft/index_a_odd[3]$_DFFE_PP_/SCD; 1 of 14237 endpoints miss
    fail slew/func/ss_100C_1v60: 360 pins over; worst ANTENNA_2557/DIODE 3.635 ns (at most 0.75)
    fail nets: 1 nets break an antenna rule: u_seq/net15027 on met2 at u_seq/_6941_/A (ratio 1482.74, at most 400.00)

and two new constraint misses:

    fail crossings/func: clk_core to clk_adc: no bound on the paths to u_capture/capture_data[12]$_DFF_N_/SCD ...
    fail paths: 2 of 22 exceptions match no path in any mode: set_max_delay at constraints/pignut_tde_func.sdc:132, set_false_path at constraints/pignut_tde_func.sdc:134

The false path from ``scan_in`` left its paths into the clk_adc chain heads
without the bound that a crossing needs, and the lockup exceptions named the
latch outputs with ``-through``, which no path passes since the latches
start those paths. The func SDC now bounds ``scan_in`` by one ``clk_core``
period with no hold check, and names the latches with ``-from``. The flow
SDC keeps the scan ports on ``scan_clk`` and skips that block. The change
stage's second pass (run 009) took the remaining timing, slew and antenna
misses.
