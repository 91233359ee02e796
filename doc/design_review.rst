PIGNUT-TDE design review
========================

Before design work began, the plan of PIGNUT-TDE was checked by working
concrete cases through it: ordinary traffic, limits, errors and mode changes,
the floorplan's areas and pin counts, and the timing budgets across
boundaries and corners. Each fault below was shown with a failing case. A
fault is serious where the block would return a wrong result, hang, or miss
timing on silicon, and minor otherwise.

R1 to R20 were fixed in the plan. R21 to R26 hold for the plan as well and are
fixed in the specification. Testbench runs are those of the top-level
testbench, selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every framer input registered, ``res_ready`` arrives a cycle late,
       so a framer that holds it high takes each result on two edges.
     - serious
     - ``res_ready`` drives only the next state of ``res_valid``, and
       ``res_data`` loads only while ``res_valid`` is 0. The path takes about
       2.3 ns of the 3.2 ns left at ss.
     - ``test=results``, sign-off timing at ss
   * - R2
     - A window start of 512 with a 256-sample prefix and the frame at lag 700
       leaves 444 foreign samples in the circular window. The peak drops about
       5 dB and the slope is biased, with no flag.
     - serious
     - The prefix length is a register (PREFIX). A descriptor whose window
       start + 255 exceeds it completes with the window-error flag.
     - ``test=prefix``
   * - R3
     - Gating the fit's clock during the transform loses every bin write, and
       gating the transform's clock while idle loses every table write to the
       twiddles.
     - serious
     - SRAM clock pins are never gated. Clock gates serve registers only.
     - ``test=tables``
   * - R4
     - Two 683.1 um twiddle macros and a 60 um gap need 1,426 um. The space
       given was 750 um, and the second macro ended 136 um outside the core.
     - serious
     - The pair is centred at (757, 772) and (1,500, 772). The correlator moves
       west of it, and the east region holds the fit, the sequencer, the
       framer and the AXI logic.
     - the CI floorplan check
   * - R5
     - ``rst_adc_n`` flushed the ring while the engine, cleared only by
       ``rst_core_n``, kept reading slot 0. The next window was written into
       that slot during the read, so a result carried another burst's samples.
       ``desc_ready`` stayed high during the flush.
     - serious
     - ``rst_adc_n`` aborts the frame in process, discards stored frames and
       completes every accepted descriptor with the aborted flag before any
       slot is freed. ``desc_ready`` stays low until the flush ends.
     - ``test=adc_reset``
   * - R6
     - Pairing windows with descriptors by arrival order had no bound. A 1 ms
       result stall at a 20 us burst rate, back-to-back windows, one orphan
       window or descriptor, or a core reset between a window and its
       descriptor shifted every later pair by one.
     - serious
     - Descriptors come before their windows and are accepted only with a
       ring slot reserved. A window with no armed descriptor is discarded and
       counted, and an armed descriptor with no window within WINDOW_TIMEOUT
       completes with the no-window flag.
     - ``test=pairing``, ``test=results``
   * - R7
     - ``rst_adc_n`` cleared ``clk_core`` queues and was released on
       ``clk_adc``, so about one release in twelve fell in the recovery window
       of a core flop. A stopped ``clk_adc`` held the core in reset. An
       asynchronous ``rst_cfg_n`` changed ``CTRL.enable`` between edges on a
       path that the core times as synchronous.
     - serious
     - Each reset has a synchronizer in every domain that it clears, each FIFO
       side is flushed by its own, and registers that cross between
       ``clk_core`` and ``clk_cfg`` are reset synchronously.
     - ``test=reset_phase``, the sign-off crossing check
   * - R8
     - The clock unit's divider delays ``clk_cfg`` by its clock-to-output
       (0.17 to 0.71 ns over the corners), so paths closed with no offset miss
       hold by 0.1 ns at ff and 0.5 ns at ss.
     - serious
     - The ``clk_cfg`` edge lies from 0.2 ns before to 0.8 ns after the
       ``clk_core`` edge. The constraints model it with early and late source
       latency, every path closes at both ends, and the integration notes
       state the window.
     - sign-off timing at ss/tt/ff, ``test=cfg_early`` / ``test=cfg_late``
   * - R9
     - A coarse-count latency of 2.5 ``clk_adc`` cycles cannot come from
       rising-edge stages.
     - minor
     - The count is latched at the second rising edge after the launching
       edge, and its value is corrected to the first sample's index.
     - ``test=workload``
   * - R10
     - Four groups of eight lags fit only 32 lags.
     - minor
     - LAGS is a multiple of 8, with LAGS / 8 groups.
     - the reference model, the first synthesis run record
   * - R11
     - One unmasked bin gives a zero denominator, and one or two bins give a
       zero residual that reports the best quality.
     - minor
     - At least four used bins and a non-zero denominator, or else the
       fit-error flag.
     - ``test=fit``, with a tone 20 dB above the burst in one bin
   * - R12
     - The 96-bit result had no room for flags.
     - minor
     - The quality word holds four flags (no window, window error, fit error,
       aborted) and a 12-bit metric.
     - ``test=pairing``, ``test=prefix``, ``test=fit``, ``test=adc_reset``
   * - R13
     - The ``clk_cfg`` side learns of ``rst_core_n`` about two cycles late,
       and an asynchronous reset of the SRAM pin registers could move the
       address inside a write.
     - minor
     - The SRAM pin registers are reset synchronously or not at all, and the
       interface states the outcome of a table access that meets the
       assertion.
     - ``test=reset_phase``, ``test=tables``
   * - R14
     - Leaving scan with the resets held released left shifted state on the
       ports (``res_valid`` high with random data). Switching a clock mux with
       clocks running can cut a pulse below the SRAMs' 0.978 ns minimum.
     - minor
     - ``scan_mode`` changes only with every clock stopped, and all resets are
       asserted before it falls and held after.
     - the scan shift simulation, the four-state reset simulation
   * - R15
     - A twiddle of +1.0 wraps in 16-bit signed.
     - minor
     - Full scale is 32,767.
     - ``test=tables``
   * - R16
     - The clock plan counted one clock pin per SRAM, though the twiddle copies
       read on both ports.
     - minor
     - The tree counts both clock pins of each twiddle copy and port 0 of the
       other six macros, 10 in all. The wrappers hold the unused port-1 clock
       pins low.
     - sign-off timing at ss/tt/ff
   * - R17
     - The middle of the south edge lies under ring 1, so clock pins placed
       there sit under a macro row.
     - minor
     - Clock, reset and scan pins go on the south edge of the east region, and
       ``clk_adc`` with its reset on the south edge of the west strip.
     - the CI floorplan check
   * - R18
     - Port 1 pins of the single-port macros face the core edge, with no room
       to reach their tie-offs.
     - minor
     - The die keeps at least 10 um outside the core.
     - the CI floorplan check, detailed routing
   * - R19
     - Utilization was counted two ways. The flow counts the netlist and the
       macros at the floorplan, and the placed design with taps and scan flops
       reads about two points higher.
     - minor
     - The 45% is taken at the floorplan, and both figures are reported.
     - the CI floorplan check
   * - R20
     - The cell budget was short on the sequencer and register line.
     - minor
     - 4,500 cells there and 7,000 for repair, with LAGS set in steps of 8.
     - the first synthesis run record
   * - R21
     - One extra or missed window shifted every later burst ID, because more
       than one descriptor could wait for a window.
     - serious
     - One descriptor is armed at a time. A descriptor whose window passes
       while it is offered completes with the no-window flag.
     - ``test=pairing``
   * - R22
     - Unwrapping through weak bins put a step of 2 pi into the good bins
       after them.
     - serious
     - Weak bins are masked before the unwrap, which skips them.
     - ``test=fit``, with the unwrap case
   * - R23
     - SRAM pin registers with a synchronous reset were driven by a reset
       asserted asynchronously, so the reset could still change a pin
       between edges.
     - serious
     - The resets of ``clk_core`` and ``clk_cfg`` are synchronized on
       assertion and on release.
     - ``test=reset_phase``, sign-off timing at ss/tt/ff
   * - R24
     - A window cut short hung its descriptor or returned stale samples.
     - serious
     - After a reset, samples are ignored until ``adc_window`` has been low.
       The timeout runs until the 512th word, and a short window completes its
       descriptor with the aborted flag.
     - ``test=pairing``, ``test=adc_reset``
   * - R25
     - SRAM timing was signed off with typical delays and no margin.
     - serious
     - Slow and fast factors, derived from the standard cells' corner ratios,
       scale the macros' delays and checks in the flow and sign-off
       constraints.
     - sign-off timing at ss and ff
   * - R26
     - Clearing ``CTRL.enable`` left accepted descriptors undefined and opened
       the tables while a frame could still read them.
     - serious
     - Enable at 0 stops acceptance and lets accepted descriptors complete.
       The tables open only when none remains, and PREFIX and WINDOW_TIMEOUT
       are latched with each descriptor.
     - ``test=enable``
