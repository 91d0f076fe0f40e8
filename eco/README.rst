ECO 1 of release 1.2
====================

The scripts and patches of ECO 1, the functional ECO that added the
Freeze command to release 1.1's routed layout (release 1.2), kept in the
tree. They are outside the build and CI: no makefile of this commit
includes ``eco/eco.mk``, and the layouts of release 2.0 and after are runs
of the release flow from their RTL, which needs none of them. They run at
commit a8315cf, where the Makefile includes ``eco/eco.mk`` and the ECO
level's sign-off configuration (``signoff/tuff_fps_eco1.toml`` and its
limits) is in place: ``git checkout a8315cf``, then ``make signoff``,
which lays out release 1.1 and ECO 1 on it and signs off both layouts, as
the README of that commit gives. At this commit ``eco`` is the flow's
timing ECO stage (flow/flow.mk), not ECO 1.

=================================== ===========================================================
File                                What it is
=================================== ===========================================================
``eco/eco.mk``                      the ECO's make include: patched copies, synthesis, cone, layout
``eco/rtl.patch``                   the Freeze command on release 1.1's RTL
``eco/model.patch``, ``tb.patch``   the reference model and the bench with the Freeze cases
``flow/functional_eco.tcl``         the patch placed and routed on the release's final database
``flow/functional_eco_timing.tcl``  timing of the patched layout
``flow/eco_picture.tcl``            pictures of the patched layout
``scripts/eco_cone.py``             the patch found between the two synthesized netlists
``scripts/route_usage.py``          routing track usage in windows of a routed DEF
``tools/eco_synthesis.mk``          synthesis of the patched RTL
=================================== ===========================================================
