===============================
Run 502: Release 1.0 at 34b195d
===============================

1 Cause
=======

Release 1.0 is taken from the build of run 501, the clean checkout of 34b195d, with no
design input changed since. On that build the sign-off command ran with its release
bars, in an output folder of its own, and then ``make handoff`` ran once more as its own
target::

    signoff run signoff/penkridge_cfr.toml --release -j 10 --out build/signoff/release
    make handoff

2 Results
=========

The release run took 38 minutes. Its verdict line, with ``release`` set in its report,
was::

    SIGNOFF PASS penkridge_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of run 501, as its record check (18 of 18) shows. Nothing stands
in ``signoff/pending``, so no item was open.

``make handoff`` found the views up to date, ran their checks and the read-in again in
50 s, and passed. The read-in's results are listed below.

=================== ==========================================================================
Part                Result
=================== ==========================================================================
link                89 of 89 ports at their interface edge and layer, the fixture linked at
                    both corners, the pin table equal to the abstract
timing, slow        88 pins, worst difference +36.4 ps (``s_axis_tdata[23]`` setup) against a
                    tolerance of 53.5 ps
timing, fast        88 pins, worst difference +22.3 ps (``s_axis_tdata[31]`` setup) against a
                    tolerance of 32.2 ps
bus over the block  92 nets in 46 bands, none outside its band, 0 routing violations
GDS merge           ``cfr_path_top`` with the block placed once, 178 cell names, 147 compared
                    between inputs, 0 faults
=================== ==========================================================================

The self-test of the read-in ran in run 501 on the same build and failed on each of its
six broken views, naming the fault.

3 Delivered views
=================

The release delivers the nine files of ``build/handoff/`` that the integration notes
list (section 7): GDS, LEF abstract, netlist, Liberty and SPEF for the slow and fast
corners, and the SDC of both modes. They are rebuilt by ``make handoff`` from a clean
checkout of 34b195d.

4 Not checked
=============

The fixture top was not taken through sign-off, DRC or LVS, and the shift mode was not
timed at the top. The read-in's tolerance at the slow corner is 53.5 ps for this layout,
because the early memory clock pins widen the span of the clock tree path that the views
give, so a smaller fault of the views would pass.
