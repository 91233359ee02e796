Twiddle channel and the flow's own clock trees
==============================================

Release 1.0 (run 021) missed every clock insertion target and three skew
targets. Its latest ``clk_core`` sink, a twiddle SRAM clock pin, read
4.619 ns at ss. Written stage by stage on run 021's final database with
sign-off's extraction at ss, that path was::

     0.347  port and mux2_8
     0.300  clkbuf_16 beside the mux
     0.604  buf_16 that the change stage put on the trunk (0.400 pF, 0.612 ns slew)
     0.462  clkbuf_regs_0_clk_core, one load of 0.013 pF
     0.463  clkbuf_0_core_clk_regs
     0.451  clkbuf_1_1_0_core_clk_regs   (levels 1 to 4 of the binary H-tree)
     0.400  clkbuf_2_3_0_core_clk_regs
     0.410  clkbuf_3_6_0_core_clk_regs
     0.523  clkbuf_4_12_0_core_clk_regs
     0.442  clkbuf_leaf_108_core_clk_regs

Ten stages after the pin, seven of them the tree builder's ``clkbuf_16``
levels of about 0.45 ns. The binary H-tree doubles its branches at each
level, and at ss a ``clkbuf_16`` takes about 0.3 ns even unloaded. The
specification's budget has room for eight stages.

The trials below ran in a worktree with its own build folder at 8 threads,
on one placement of the new floorplan. Their figures can differ slightly
from a 12-thread build.

Floorplan
---------

The transform reads both ports of both twiddle copies, and the ports face
south and north, so its logic lay in the channels above and below the pair.
In run 021's placement 298 nets joined the two sides, 209 of them the
transform's, and they ran round the pair's ends. The twiddle macros now
stand 200 um apart (the specification's Macros section gives the
derivation). In the placement trial the transform fills the channel and
joins its halves there, and the moved ``clk_adc`` domain lies in the west
strip (626 of 626 cells west of the first macro column, against 171 of 621
in run 021). Global routing of the trial had no overflow on any layer.

Transform nets by the length of their global route guides (um)::

    run 021      u_dft/net18767   hpwl 520   guides 2,974    138 nets over 1,000 um
    trial B6     u_dft/net13276   hpwl 562   guides 1,842     78 nets over 1,000 um

Some transform nets still go round the pair: the guides are 2 to 3 times
the pins' half perimeter on the longest six.

Clock trees
-----------

Three structures were built and measured:

1. the tree builder's binary H-tree with ``clkbuf_16`` (release 1.0),
2. the flow's own trees of ``clkbuf_16``, clustered from the sinks up by
   count and then by load, with the free-running registers behind stand-in
   buffers and a shallow unit padded with buffers to the deepest,
3. the flow's own trees with inverters on the long wires: a trunk
   ``clkinv_16`` at the mux, spine ``clkinv_16``, a unit head (gate or
   stand-in), one ``clkinv_16`` beside it, branch ``clkinv_16`` and
   ``clkbuf_16`` leaves, balanced by sizing each unit's head. A
   ``clkinv_16`` drives 0.4 pF in 0.44 ns at ss where a ``clkbuf_16``
   takes 0.74 ns.

Figures are latest arrivals (late, with the 5% derate) from the tree stage's
log, unless marked as the clock report, which reads the midpoint of early and
late as the specification does.

=====  ===============================================  ===================  ===================
Trial  Tree stage                                       clk_core (ns)        clk_cfg (ns)
=====  ===============================================  ===================  ===================
A0     clkbuf_16, 16 sinks a leaf, 10 leaves a branch    4.784 to 5.554       3.842 to 3.991
A1     clkbuf_16, 0.35 pF a stage, units padded          3.681 to 4.525       3.014 to 3.074
B0     inverters, 0.45 pF a stage                        2.828 to 4.170       2.188 to 2.246
B1     one unit inverter beside the head, 2 free units   2.845 to 4.101       2.185 to 2.243
B2     four free units                                   2.828 to 3.533       2.185 to 2.243
B4     heads sized, timing not refreshed per size        3.204 to 3.881       3.031 to 3.089
B5     heads sized with refreshed parasitics             3.204 to 3.533       3.031 to 3.089
=====  ===============================================  ===================  ===================

In A0 and A1 every stage was a buffer, and the loads that one buffer could
drive in 0.45 ns left the transform's unit five levels deep. In B4 the
heads were sized against stale parasitics, so the sizes chosen read 0.4 ns
later once the placement was estimated again. B5 re-estimates after each
trial size.

Clock report of trial B5 at the tree stage, and of trials B6 (B5 with
``clk_adc``'s stand-in sized for the shift paths instead of a delay step
ahead of the capture inverter) and B8 (a second delay buffer for ``clk_cfg``
and two unit inverters beside a head that drives over 0.4 pF) at global
route, in ns:

=========================  ==============  ==============  ==============
Target                     B5, tree        B6, GRT         B8, GRT
=========================  ==============  ==============  ==============
clk_core insertion (3.5)   3.354           3.656           3.799
clk_core skew (0.6)        0.313           0.480           0.627
clk_cfg insertion (3.5)    2.930           2.969           3.120
clk_adc insertion (3.0)    2.560           2.578           2.297
clk_adc skew (0.6)         0.630           0.296           0.352
core with cfg skew (0.6)   0.480           0.747           0.744
setup at GRT, WNS / TNS    --              -0.17 / -0.50   -0.30 / -2.57
hold at GRT                --              +0.12           +0.10
=========================  ==============  ==============  ==============

B8's two inverters beside the transform's gate loaded the gate with
0.091 pF, and its sdlclkp_4 took 0.693 ns, so the unit split was dropped
again. The release run's tree stage is B6 with B8's second delay buffer
for ``clk_cfg``. That combination was not run as a trial.

The routed clock wires add about 0.3 ns to ``clk_core``'s latest against the
tree stage's estimate, most of it at units whose single inverter drives
0.6 pF of branches spread over the unit, where the branch inverters then
see 0.63 ns edges.

What was not done
-----------------

* No trial was routed in detail, so the trials say nothing of sign-off's
  extraction. The release run (run 026) is the first.
* ``clk_cfg`` with ``clk_core`` is balanced at ss only. Skew at tt and ff
  is not measured by the project's scripts.
* The gated units are slowed only in the coarse steps of the clock
  inverter sizes, so the transform's and the fit's units set the bound.
