First routed block
==================

Two runs: a probe of the run 002 netlist with stitched chains through global
route, and the full run of the changed netlist (commit ``6d4e44f``) from
synthesis to GDS with ``make route final``, eight threads.

Global route of the old netlist
-------------------------------

Global route itself had no overflow (met1 21%, met2 20%, met3 14% used),
but the phase fit's multiplier read 1.5 ns worse than after the tree::

    0* | ... | -1.629 | -96.3 | -162.8 | 237 | u_fit/partial_high\[31\]$_DFFE_PP_/D
    final | ... | -0.879 | -28.0 | -8.4 | 21 | u_fit/partial_low\[24\]$_DFFE_PP_/D

The path is one partial sum of five shifted operands: 35 gates, mostly
``nand2_1`` and ``nor2_1``, 11.2 ns from ``multiply_operand`` to
``partial_high``. Repair got it to -0.88 ns and no further. The stage then
stopped at antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net798

The placement repair had marked the tie cells' nets don't-touch, and a diode
was wanted on one. The stage now releases them first.

The change that followed
------------------------

The RTL now forms four partial sums of at most three rows (see the phase
fit's bin multiplier), with the same latency; the bench passes unchanged.
Synthesis gives 60,356 cells (fit 21,360, was 20,840), and the core that 45%
gives is 2,843.26 x 1,942.08 um (was 2,840.50).

The full run
------------

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
global placement                       500 s
clock trees (ss)                       150 s; setup +0.14 ns after repair, 83 hold buffers
hold at ff                             28 s; 407 endpoints, 440 hold buffers
global route                           327 s; no overflow; setup -1.93 ns before repair, -0.118 ns (TNS -0.45 ns, 4 endpoints in the CORDIC) after
antenna repair at global route         1,146 violations, then 2,009 diodes and 973 jumpers over five rounds, 5 left
detailed route                         2,642 s (6.0 GB); 0 violations; 1 antenna net left
final and GDS                          21 s
=====================================  ==================================

The multiplier left the list of failing paths. The antenna net that was
left (``u_dft/net11590``, met2 side area 1,583 against 400) is the first
item for the change stage (run 009).
