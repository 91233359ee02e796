Change on the routed database
=============================

``make final`` with ``flow/scripts/extract.tcl`` and ``flow/scripts/eco.tcl``
on the routed database of run 007, eight threads, then the final database
and GDS. The stage took 1,093 s.

Tries that failed
-----------------

* Extraction and the change in one session: the router stopped on wires
  that extraction had changed::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(322.23, 435.2) end=(320.62, 436.9), layer met4 on net u_ring/u_slot0/net15936

  Extraction now runs in a session of its own and writes
  ``5_2_route.spef``, which the change stage reads for each corner.
* With every old cell locked, resized cells kept their lock, could not be
  legalized, and overlapped their neighbours: the router held 12 shorts on
  li1 and met1 through its later iterations. Resized cells are now freed
  before legalization.
* Moving every register on a net that drives a clock buffer moved 128, most
  of them beside the tree builder's delay buffers. Only registers on nets
  that drive leaf buffers move now: one, ``u_seq/fit_start``, whose clock pin
  read 335 ps of slew in the first sign-off run.

The change
----------

=====================================  ======================================
Step                                   Figure
=====================================  ======================================
extracted, before the change           setup -0.33 ns (TNS -0.62 ns), hold -0.18 ns, over the three corners
port buffers                           41 inputs, 146 outputs (``buf_4``)
slew and capacitance                   102 slew and 5 capacitance misses; 71 cells resized, 26 buffers
setup                                  7 cells resized; +0.005 ns
hold at ss, tt and ff, margin 0.1 ns   290 endpoints, 265 hold buffers
changed cells, nets routed again       554, 1,159
detailed route                         0 violations
antenna rounds                         20 nets, then 2, then 1 left (``u_seq/net15027``, met2 side area)
=====================================  ======================================

The SRAMs' early delays take the fast corner's factor in this session, so
that one SDC serves the three corners no more optimistically than sign-off
does. The nominal extraction serves all three corners here, where sign-off
uses maximum and minimum RC.

Second pass
-----------

The sign-off run on the first pass's GDS (run 010) still found slew misses
at the first pass's late antenna diodes (360 pins at ss, worst 3.64 ns at
``ANTENNA_2557/DIODE``), two setup endpoints (-0.386 ns,
``u_dft/product_first`` to ``u_dft/accumulator[3][38]``), one hold endpoint
(-0.028 ns at tt and ff) and one antenna net. ``make final`` now runs the
same stage a second time on ``5_3_eco`` and writes ``5_4_eco``:

=====================================  ======================================
Step                                   Figure
=====================================  ======================================
extracted, before the second pass      setup +0.08 ns, hold -0.11 ns
slew and capacitance                   30 slew and 3 capacitance misses; 14 cells resized, 5 buffers
hold                                   9 endpoints, 9 hold buffers
changed cells, nets routed again       174, 348
detailed route                         0 violations
antenna rounds                         1 net, then none
stage time                             670 s
=====================================  ======================================

A weakness of this pass: ``buffer_ports`` found the outputs' first-pass
buffers no port buffers and put a second ``buf_4`` behind each of the 146
outputs (the inputs got none). They change no function and cost 146 cells;
the next run of the stage should buffer the ports in the first pass only.
