========================================
Run 303: Layout Checks on Broken Layouts
========================================

1 Cause
=======

Each of the three layout checks (``scripts/check_floorplan.py``,
``check_rf_distance.py`` and ``check_vt_mix.py``) must be seen to fail on a broken
input. ``scripts/layout_checks_selftest.sh DEF`` runs them on the DEF as given, which
must pass, and on broken copies made with ``sed`` or ``awk``, each of which must fail
the check it is meant for. It was run with the scripts of commit 2c56ad2 on the
placed DEF of run 304 and on the routed DEF in ``build/final`` (the layout of commit
838a35b, run 104).

2 Figures
=========

The broken copies and the first failure each produced are listed below.

================ =================================== =============================================================
Copy             Breakage                            First failure
================ =================================== =============================================================
slvt             every LVT cell made SLVT            SLVT share 100.00% of 74144 cells (80770 routed), limit 25%
far_register     one read-port register of the file  register-file distance: worst 237.21 um, 1 pairs over 60 um
                 moved to (205, 5) um
macro_turned     window RAM 1 turned from MY to R0   pins face west onto 0.0 um (0.1 um routed)
chain_cut        the first SI connection removed     scan chain 6: 2 flops, ends at a net with 0 scan inputs
no_bands         M7 obstructions deleted (placed)    M7 reservation: no M7 obstruction spans the die
wire_in_band     an M7 wire at x = 2.3 um (routed)   M7 reservation free: 1 M7 shapes of the design inside the bands
wire_on_m8       an M8 wire on a signal net (routed) signal wires above M7: 1 of 1894323 wire and via shapes
================ =================================== =============================================================

The unbroken layouts passed all three checks. The whole self-test took 3 min 9 s on
the placed DEF and about 8 min on the routed one.

Two faults of the checks themselves were found on the way. The floorplan check
crashed on a routed DEF, because the odb Python interface has no reader for a net's
wires (run 204). It now reads the signal wiring from the DEF text. The flow's final
step removes every routing obstruction, so on a routed DEF without them the bands are
laid out from the flow's settings, and the check says so in a note. The check also
missed supply pins on no net, which the layout of run 304 first had; it now counts
them.

3 Not checked
=============

A macro off its grid, a port on the wrong edge and an unbalanced set of chains were
not broken on purpose here. The self-test is not among the CI targets.
