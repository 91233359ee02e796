Change stage on the packed-array netlist (cut off)
==================================================

A clone of commit ``8589c98`` (packed register arrays, run 012; per-corner
extraction in the change stage, run 013) in a fresh folder, with an empty
build folder, and ``make signoff SIGNOFF_ARGS="-j 14 --record"`` at 8
threads. It was the first run of the whole flow on the netlist that keeps
register names.

What it showed
--------------

Global routing of the new netlist, after its repair, at ss with the flow's
nominal extraction::

    setup -0.09 ns, TNS -0.30 ns, hold +0.17 ns

The first change pass failed at ``ab0a2dc`` with ``EST-0104`` (inconsistent
parasitics state): the port buffers and the clock-pin moves came after
``estimate_parasitics``. The clone was moved to ``7f14d41``, which makes
those edits first, and the same ``make signoff`` went on from the change
stage; the stages before it were not redone. The first pass then read,
before its repair, with each corner's own extraction::

    setup -0.52 ns, hold 0.00 ns

changed 2,121 cells and routed 6,239 nets again, and was in its detailed
routing when the machine that ran it was shut down. A second clean
``make signoff`` of ``f530483`` had been started beside it and was lost
the same way. Neither reached sign-off, so no sign-off figure comes from
this run; run 017 repeats it on the commit that the README's figures name.
