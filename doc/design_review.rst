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

The change to the clock and pin plan was reviewed in the same way, against
the requirements and the specification, by working cases through it: a scan
shift cycle at each corner, the paths between ``clk_core`` and ``clk_cfg`` at
both ends of the clock unit's edge window, the sample port at ss and ff, the
stage budgets, skew and slew of the clock trees, routing around the macros,
and the pin count of every edge. R27 to R34 are its findings. R32 was left
open in release 1.0, since its fix, tried in the layout, made the
free-running tree later. The channel between the twiddle macros closes it.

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
   * - R27
     - Software loads a twiddle word over AXI while the transform is idle and
       its gate is closed. The twiddle wrappers' pin registers belong to the
       transform, whose registers Clock gating puts behind the gate, and
       Clock trees joins each SRAM clock pin to the nearest leaf of the
       register tree. With the gate now at its registers' centroid, the
       leaves beside twiddle 0's port 0 (bin A's datapath) are gated ones.
       The write never reaches the macro, and every later frame uses the old
       twiddle, with a wrong fraction and no flag. Bins that the transform
       writes to the bin store while the fit's gate is closed are lost the
       same way.
     - serious
     - The wrappers of all eight macros, pin and read capture registers, are
       clocked from the free-running ``clk_core`` tree, and each SRAM clock
       pin joins the nearest free-running leaf, never one below a gate. The
       clock tree check confirms that no gate lies above any SRAM clock pin
       or wrapper register.
     - the RTL clocks all eight wrappers from ``clk``; the clock tree stage
       hangs each SRAM clock pin on a leaf reached through clock buffers only;
       in run 020 none of the 10 clock pins has a gate above it (runs/020)
   * - R28
     - Scan says that ``scan_in`` is set while ``scan_clk`` is low. A tester
       that changes it 0.2 ns after ``scan_clk`` falls at the pin beats the
       falling-edge head registers, whose clock arrives about 2.6 ns after
       that edge at ss, and 0.45 to 1.57 ns at ff by the plan's own corner
       ratios. Every head takes the next bit a cycle early, so each pattern
       loads shifted by one. The port table times the other window (0.0 to
       16.0 ns after the rising edge), so sign-off passes while the tester
       fails.
     - serious
     - State the tester timing from the port table. ``scan_in`` changes only
       while ``scan_clk`` is high, 0.0 to 16.0 ns after the rising edge at
       the registers (the pin edge plus the mean latency), and ``scan_out``
       is strobed in the last 16.0 ns before the next rising edge.
     - Scan in the specification; the shift mode times ``scan_in`` 0.0 to 16.0
       ns after the rising edge (sign-off, run 020)
   * - R29
     - The requirements put clocks, scan and reset on the south edge. Pins
       now puts the eight ``scan_in`` on the west edge and the eight
       ``scan_out`` on the north edge.
     - minor
     - Put ``scan_in`` on the south edge of the west strip beside
       ``clk_adc``, 10 pins in 180 um, with the sample pins and their head
       registers at the south end of the west edge. The head path keeps
       20.0 - 16.0 - 1.2 = 2.8 ns at ss for its wire and setup. Put
       ``scan_out`` on the south edge of the east region, where the 22.8 ns
       budget easily covers the run from the north-east. Otherwise the
       requirement must be changed first.
     - ``scan_in`` below the west strip and ``scan_out`` in the east region, on
       the south edge; ``scripts/check_floorplan.tcl`` (run 020)
   * - R30
     - The change makes the core 2,879 x 1,917.6 um (705 rows), but Size,
       Macros, Regions and Pins still derive and use 2,940 x 1,960 um. On the
       new core the north row at y 1,543 ends at 1,959.5 um, 42 um past the
       north edge, the pair is 30.5 um east of centre, the east region is 733
       um wide, so the 115 north pins have a 6.4 um pitch, not 6.9 um, and
       0.5 mm2 of cells gives (2.089 + 0.5) / 5.521 = 46.9%, not 45%.
     - minor
     - Derive the core again from the synthesized cell area (45% of 5.521
       mm2 leaves 0.396 mm2 for cells), and give the macro positions,
       channels, regions and pin pitches for it. The north row sits flush at
       y 1,501.1 (code table 1,520.1), and the pair is centred at about (726,
       751).
     - Size, Macros, Regions and Pins in the specification, from run 020's
       floorplan
   * - R31
     - Scan still says that the falling-edge registers' clock branch is
       delayed behind its inverter until the ``scan_in`` paths meet, which
       moves the functional sample point later. Clock trees says that the
       branch has no delay of its own. With ``scan_in`` beside the heads the
       path has 2.8 ns for its wire and setup and meets with no delay.
       Sample port also places the capture at 11.0 ns behind a 3.0 ns tree,
       while the tree reaches the registers in about 2.6 ns, so the capture
       is at about 10.6 ns. The margins, 10.6 - 7.2 - 0.48 = 2.9 ns of setup
       and 6.4 ns of hold, still hold.
     - minor
     - Remove the delay from Scan, and give the capture point in Sample port
       from the tree's latency, 8.0 ns plus about 2.6 ns at ss.
     - Scan and Sample port in the specification; the branch takes one 0.2 ns
       step in run 020 (runs/020)
   * - R32
     - Bin A's datapath sits in the channel below the pair (y 416.5 to 772)
       and bin B's in the channel above (y 1,188.5 to 1,543), so the
       transform's registers have their centroid near (1,470, 980). That
       point lies inside the pair (y 772 to 1,188.5) at its 60 um gap, which
       the two 40 um halos cover. The gate cannot sit where Tree structure
       puts it, and wherever it is legalized, half of its gated tree must
       cross the pair.
     - minor
     - Give the transform one gate per channel, for bin A and bin B, with the
       same enable, each at the centroid of its channel's registers, so that
       no gated tree crosses the pair. The gate stage keeps its 0.40 ns.
     - fixed by the floorplan instead: the twiddle macros stand 200 um
       apart, and the transform's gate and unit inverter are legalized in
       the channel between them (x 1,495 um in run 025), so no gated tree
       crosses a macro. A cloned gate had put clk_core's free tree 0.5 ns
       later (runs/021, trial clone)
   * - R33
     - The stages sum to 3.45 ns at ss against the 3.5 ns target, a margin of
       0.05 ns. The sign-off times with 5% OCV, and read with it the same
       tree gives 3.45 x 1.05 = 3.62 ns on ``clk_core`` and up to 3.35 x 1.05
       = 3.52 ns on ``clk_cfg``. The plan does not say which reading the
       target takes. The ten SRAM clock pins also join leaves after the tree
       is built, each adding its wire and pin load to a ``clkbuf_16``, which
       cannot be sized up, with no allowance in the budget.
     - minor
     - State that insertion is read on the propagated clock at ss without
       the derate, or else hold the stages to 3.33 ns. Budget the leaves that
       take an SRAM clock pin from their load with the pin.
     - Tree structure in the specification: insertion is read midway between
       the early and late arrival, as ``scripts/clock_report.tcl`` does
   * - R34
     - Clock trees gives ``clk_cfg`` about 500 flops in its table and about
       200 registers in the text below, and the 2.1 ns latency of its own
       tree and the delay at its root rest on one of them. The table's 5,000
       + 500 + 700 = 6,200 flops, all on the chains, make chains of about
       775, while Scan gives 674 or 675 (5,392 to 5,400 in all).
     - minor
     - Give the sink counts once, from the synthesized netlist, and derive
       the chain lengths and the ``clk_cfg`` latency from them.
     - the sink counts of the frozen netlist in Clock trees and Scan

The change to the floorplan and the clock trees was reviewed against the
requirements and the specification by working cases through it: the stage
budgets of each clock at ss, the polarity of every sink off the leaves, the
balance of the units, the clock pins' slew, the crossings' bounds, the scan
clock in shift, and the tracks of the channel between the twiddle macros.
R35 to R44 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - **Capture branch polarity.** Tree structure puts a ``clkinv_8`` ahead
       of the 25 capture registers but does not say what cell they are. If
       synthesis maps them to ``sky130_fd_sc_hd__dfrtn_1`` (clock pin
       ``CLK_N``), or keeps its own inverter ahead of ``dfxtp`` cells, the
       ``clkinv_8`` is a second inversion. The registers then sample at the
       rising edge, about 3 ns after it at ss, inside the 1.0 to 7.2 ns change
       window. Hold repair puts about 2 ns of delay on each of the 25 inputs
       and timing closes, but each word is taken one ``clk_adc`` cycle later.
       The coarse count is latched at the third rising edge, and every
       timestamp is 2 samples late. The 16 lockup latches, left out of the
       sinks, have no stated node either. A ``dlxtn`` clocked after an odd
       number of inverters is open in the high phase and locks nothing.
     - serious
     - Name the capture registers' cell, and count the inversions from the
       pin to them (four, plus the ``clkinv_8`` for rising-edge cells). Hang
       each lockup latch on a leaf of its launching domain, where the
       polarity is that of the pin.
     - not a fault of this netlist: the 25 capture registers are ``sdfxtp``
       rising-edge scan flops behind the netlist's own inverter, which the
       tree stage finds by name and cell (it stops otherwise) and sizes to
       ``clkinv_8``; the inverter takes a leaf's input net, which has the
       pin's polarity after four inverters, and the lockup latches stay on
       the clock nets that the scan stage gave them, as sinks of leaves. Sign-off's timing of the
       sample port on the falling edge at ss and ff, and the scan shift
       through all eight chains (run 026)
   * - R36
     - **clk_adc insertion.** Every clock has the same seven stages, and
       their budgets sum to 0.40 + 0.40 + 0.50 + 0.50 + 0.50 + 0.45 + 0.45 =
       3.20 ns at ss, over the 3.0 ns target of ``clk_adc``. The capture
       registers take the leaf input at 2.75 ns, one 0.2 ns ``clkbuf_2`` step
       and the ``clkinv_8``, about 3.2 ns, and each further step for the
       ``scan_in`` paths adds 0.2 ns. The trunk is called short, but Pins
       puts the domain about 1 mm north of its pin, so it takes its full
       0.40 ns. With one unit, the spine and unit inverters each drive a
       single load.
     - minor
     - Give ``clk_adc`` its own budget. A single unit needs no spine or unit
       stage, and leaving out both keeps the polarity and saves about
       1.0 ns. State how many ``clkbuf_2`` steps the 3.0 ns allows.
     - clk_adc's unit is small and its trunk short, so its stages take less
       than the table: 2.578 ns at global route (run 025, trial B6) and the
       clock report at sign-off (run 026)
   * - R37
     - **Balancing a gated unit.** A gated unit is slowed by a smaller unit
       inverter, which drives the branch inverters and their wires. By the
       plan's figure a ``clkinv_16`` drives 0.4 pF in 0.44 ns at ss, almost
       all of it load delay, so at that load a ``clkinv_8`` adds about
       0.4 ns and a ``clkinv_4`` about 1.1 ns. A gated unit that is 0.8 ns
       early has no setting. The ``clkinv_8`` leaves it 0.4 ns early, which
       with about 0.3 ns of spread inside the units exceeds the 0.6 ns skew,
       and the ``clkinv_4`` makes it 0.3 ns later than the bound, which then
       moves every other unit. The branch inputs also see an edge two to
       four times slower, so those units' delay varies more between corners.
     - minor
     - Slow a gated unit as the stand-ins are slowed, with clock delay
       buffers between the gate and a full-size unit inverter, in steps of
       0.1 to 0.2 ns.
     - closed: a gated unit that stays more than 0.15 ns before the bound
       gets a clock buffer between its gate and its unit inverters, sized on
       the stand-ins' ladder, and the unit inverters slow it only within a
       0.55 ns slew budget. Run 033's tree stage padded ``u_corr``
       (``clkdlybuf4s15_2``) and ``u_fit`` (``clkbuf_4``); the tree stage's
       unit report and the clock report (run 033)
   * - R38
     - **clk_cfg alignment across corners.** ``clk_cfg`` is brought to
       ``clk_core``'s bound at ss by a clock delay buffer worth about 0.8 ns,
       and skew is measured at ss only. The two trees have separate pins and
       share no cell, so the 5% derates take 0.05 x (3.2 + 3.2) = 0.32 ns at
       ss from every path between them, and nothing keeps them matched at
       other corners. A delay buffer loses more of its delay from ss to ff
       than ``clk_core``'s wire-loaded stages, so at ff ``clk_cfg`` arrives
       early. That lead is added to the 0.2 ns window on every ``clk_cfg`` to
       ``clk_core`` hold path, and the skew target, which the requirements
       tie to no corner, goes unmeasured there.
     - minor
     - Measure insertion and skew across the two clocks at ss, tt and ff. If
       the residue at ff exceeds the target, take part of the delay from
       clock inverter pairs that drive wire, which scale like ``clk_core``'s
       stages.
     - open: the clock report measures at ss only, and skew at tt and ff is
       not measured by the project's scripts. Sign-off times the paths
       between the two clocks at every corner (run 026)
   * - R39
     - **Slew at clock pins off the leaves.** Only the leaves are sized for
       150 ps at tt. The three clock gates' CLK pins, clock pins in their
       Liberty model, hang on a spine loaded up to 0.45 pF. By the plan's
       figure for 0.4 pF its edge is several times slower than that of a
       leaf at 0.12 pF. The capture branch puts 25 flops, more than a leaf's
       16, on one ``clkinv_8``, a weaker driver than a leaf. Both miss
       150 ps at tt if the limit covers every clock pin.
     - minor
     - State which pins the limit covers. Give each gate a clock buffer of
       its own beside it, and split the capture registers over two inverters
       of at most 16 sinks.
     - sign-off's clocks check holds every clock pin, the gates' included,
       to 150 ps at tt (run 026)
   * - R40
     - **Clock nets held after routing.** The trees are built and measured on
       loads estimated at the mean RC of met3 and met4, though the trunk runs
       on upper layers and routed clock wires round the macros and through
       the channel take their own layers and detours. The change stage holds
       every clock net, so a latency, skew or slew that the routed, extracted
       tree misses, or an antenna on a long clock wire such as the trunk, is
       fixed only by building the trees again. The plan does not say whether
       holding a net also holds the size of its driver.
     - minor
     - Measure insertion, skew and slew on the routed database with extracted
       parasitics, the state that is signed off. Let the change stage resize
       clock cells and add antenna diodes to clock nets, and hold only their
       structure.
     - fixed in part: the change stage releases the clock nets before its
       antenna rounds, so a diode may go on one, and resizes no clock cell.
       The clock report on the routed block with sign-off's extraction
       (run 026)
   * - R41
     - **scan_clk to the west strip.** ``scan_clk`` enters on the south edge
       of the east region, and ``clk_adc``'s mux sits over the ``clk_adc``
       pin below the west strip, 2 mm or more to the west. That net belongs
       to no stage of the plan. It must pass the south row, which is flush
       with the south edge, so it runs 2 to 3 mm above the row or on met5,
       driven by the port alone, with about 0.35 pF of wire. In shift the
       ``clk_adc`` sinks are that much later, and the edge at the mux is set
       by the tester's drive rather than by the tree. R28 and R29 timed the
       head registers' clock without it.
     - minor
     - Make the ``scan_clk`` net a stage of the plan, with a clock buffer
       beside its pin and another ahead of the ``clk_adc`` mux, a route on
       met5 over the south row, and its delay in the shift budgets.
     - the change stage's first pass puts a ``clkbuf_16`` beside the
       ``scan_clk`` pin (since run 013); sign-off's timing in shift at ss and
       ff (run 026)
   * - R42
     - **Tracks of the 200 um channel.** The 184 um takes half of the met2
       and met4 tracks over the full width, halos included. The 120 um of
       rows between the halos hold the transform's gate and the joining
       logic, whose pins and local wires take much of met2. If the rows
       leave a quarter of met2 free, the channel carries 80 x 1.63 + 120 x
       (0.25 / 0.46 + 0.5 / 0.92) = 260 nets, fewer than the 298 of release
       1.0. That count was taken with a 60 um gap, and the wider gap lets the
       placer split more of the transform across it. The grid's met4 straps
       and the transform's clock take tracks too. Nets that overflow go round
       the pair's ends, as the 1,450 um net did.
     - minor
     - Derive the width from the tracks that the met4 straps and the rows'
       own cells leave free, and from the nets that cross the pair in a
       placement with the new gap.
     - global routing of the trial placement has no overflow on any layer,
       and its longest transform net is 1,842 um of guides, against 2,974 um
       in release 1.0 (run 025)
   * - R43
     - **Bound on the pointer crossings.** The crossings are bounded at
       12.121 ns with ``-ignore_clock_latency``, exactly the ``clk_core``
       period. The spread of a Gray pointer's bits also takes the skew of the
       launching and the synchronizing flops, up to 0.6 ns in each domain.
       For example, the read pointer steps 4, 5, 6 (Gray 0110, 0111,
       0101). Bit 0 takes 11.9 ns plus 0.2 ns of launch skew, bit 1 takes
       0.2 ns, and bit 1's synchronizer is clocked 0.3 ns after bit 0's.
       One ``clk_adc`` edge can then take bit 1 from 6 and bit 0 from 4 and
       read 0100, pointer 7, while each path meets its bound. The write side
       sees an unread word freed and, with the FIFO full, overwrites it. The
       move of the domain after global placement lengthens these paths, and
       nothing tighter limits them.
     - minor
     - Bound the pointer and coarse-count paths at half a ``clk_core``
       period, 6.06 ns, which leaves room for the skew of both domains.
     - open: the bound stays at one ``clk_core`` period. The pointer paths
       are far shorter than the bound, but no check holds the spread of a
       pointer's bits with clock latency
   * - R44
     - **What moves to the west strip, and when.** Regions moves the capture
       and "the synchronizers" after global placement. It says that the
       placer pulls the timebase and the coarse count east but not whether
       they move back. If their 96 flops stay near the ring controller, the
       ``clk_adc`` tree reaches out of the strip. The synchronizers include
       ``clk_core`` stages (the write pointer's ``sync_cell`` and
       ``rst_adc_n``'s core synchronizer), which would take ``clk_core``
       leaves into the strip. The plan also does not place the move before
       or after timing repair and scan stitching. Chains stitched first run
       from the strip to the placer's positions and back.
     - minor
     - List the cells that move by module and clock (the ``clk_adc`` flops
       of ``u_capture`` and ``u_fifo`` and the ``clk_adc`` stage of each
       synchronizer), and move them before timing repair and scan
       stitching.
     - fixed: the global placement stage finds each ``clk_adc`` register
       by its clock, in ``u_capture``, ``u_fifo`` and ``u_clocks``, and
       moves them with the logic that lies only between them, before
       stitching and repair. The floorplan check in CI traces
       ``clk_adc`` from its pin and holds every register on it west of the
       first macro column (632 of 632 in run 030, lockup latches included;
       the placement of the move by module name fails with 55 east of it)
