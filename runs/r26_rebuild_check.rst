.. ----------------------------------------------------------------------------
.. r26_rebuild_check.rst  Releases 1.0 and 1.1 rebuilt after shared changes
.. ----------------------------------------------------------------------------

======================================================
r26: releases 1.0 and 1.1 rebuilt after shared changes
======================================================

Commit adf8f0f gave the flow's stage scripts options that a grade's
settings may set: the setup repair's options, more options of the tree
builder, the registers of the threshold plan's cone, and a stage hook.
Releases 1.0 and 1.1 set none, and their defaults are the values that the
scripts held before. Run r26 is ``make release-rebuild-check`` at that
commit: a clean clone built release 1.0's final layout, release 1.1's ECO
to GDS and both releases' hand-off views from its committed files, and
compared their hashes with ``runs/release_views.sha256``, which
``scripts/view_hashes.py`` wrote from the builds of the signed-off
releases (GDS dates masked).

.. code-block:: text

   adf8f0f Flow: options a grade's settings may set (...)
   release rebuild: PASS, 26 files equal to runs/release_views.sha256

The 26 files are the two final DEFs and, for each release, the GDS, LEF,
netlist, the SS, TT and FF Liberty and SPEF, both modes' SDC and the scan
chain order. The run took 22 minutes at 4 threads beside the grade's flow.
The comparison fails on a reference with one hash changed
(``make release-rebuild-compare REBUILD_BREAK=1``, seen failing).

The check ran again at commit 43697ce, after the port timing script gained an
optional period and budgets (unset for releases 1.0 and 1.1), and passed
the same way:

.. code-block:: text

   43697ce Port timing table: optional core period and port budgets, unchanged by default; the grade's table at 800 ps and its budgets (make grade-port-timing)
   release rebuild: PASS, 26 files equal to runs/release_views.sha256

It ran a third time at commit 8f0bdf2, after commit ca9b71f, whose
placement stage holds the scan port buffers when a grade's settings ask
(release 1.0's and 1.1's do not), and passed the same way:

.. code-block:: text

   8f0bdf2 Grade settings, attempt 1 amended: hold the scan port buffers, which high-effort repair removed (scan_in[0] left without a buffer, sign-off run r28's one failure)
   release rebuild: PASS, 26 files equal to runs/release_views.sha256

It ran a fourth time at commit 70af42c, after commit f01ded1, whose
floorplan stage takes every pin's shape from a template DEF when a grade's
settings name one (release 1.0's and 1.1's do not), and passed the same
way:

.. code-block:: text

   70af42c Grade: the functional ECO round slows the leaf buffers of clk pins ...
   release rebuild: PASS, 26 files equal to runs/release_views.sha256

Commit 0bc41ac changed the floorplan and scan check alone, which writes
no layout or view, and the check still passes on both releases' layouts
in the same way (its chain trace only passes more inverter cells).


Release 1.2 joins the check
===========================

Before the 24-entry derivative's first shared change, a clean clone of
commit 022bf49 (release 1.2's last commit) built all three releases and
their views. Its release 1.0 and 1.1 files equalled the 26 reference
hashes, and its release 1.2 final DEF has the MD5 of the signed-off layout
of run r32 (d55b56dc796a8cb0af926ef1dfa86f31). Commit 11f4c4f then added
release 1.2's final DEF and its 12 hand-off views from that clone to
``runs/release_views.sha256`` (39 files) and extended ``make
release-rebuild-check`` to build release 1.2 (``grade-final`` and
``grade-handoff``).

The derivative's shared changes and the runs that followed them are listed
below. Each run was at 4 threads beside the derivative's flow or sign-off,
and took about 40 minutes.

=======  ==================================================  ====================
Commit   Shared change                                       Rebuild check
=======  ==================================================  ====================
11f4c4f  the floorplan scales template pins to a new         at 5b05a2b, PASS,
         outline when a part's settings set                  39 files equal
         ``pin_template_scale`` (none of the releases
         does); the throttle checks take the floorplan
         settings file as a variable (default unchanged)
f098909  ``mk/e24.mk`` added (every variable starts with     at 5b05a2b, PASS,
         ``E24``)                                            39 files equal
5b05a2b  ``scripts/ci.sh``: the derivative's layout in CI    at 5b05a2b, PASS,
                                                             39 files equal
06b2bbe  ``mk/e24.mk``: the derivative's grid analysis       at 06b2bbe, PASS,
                                                             39 files equal
58d9ff2  ``e24/settings.mk``, which ``mk/e24.mk`` includes   at 3123b97, PASS,
         in every make run (the clock trim, off)             39 files equal
3123b97  a comment of ``mk/e24.mk``                          at 3123b97, PASS,
                                                             39 files equal
7d92ef8  the layout picture outlines and names each strip    at 10ef656, PASS,
         (pictures are not among the compared files)         39 files equal
8316205  ``scripts/port_timing.py``: ``--corner`` for the    at f5a4d2f, PASS,
         table's heading, SS by default                      39 files equal
d847bbe  ``mk/e24.mk``: the derivative's FF port timing      at f5a4d2f, PASS,
         table                                               39 files equal
622d43a  the hand-off LEF check's ``-def`` and ``-order``    at f5a4d2f, PASS,
         comparisons                                         39 files equal
81279fc  ``mk/e24.mk``: ``e24-check-handoff-lef``            at f5a4d2f, PASS,
                                                             39 files equal
=======  ==================================================  ====================

.. code-block:: text

   5b05a2b CI: the 24-entry derivative's layout through routing ...
   release rebuild: PASS, 39 files equal to runs/release_views.sha256
   3123b97 mk/e24.mk: its comment names the E24 prefix as it is ...
   release rebuild: PASS, 39 files equal to runs/release_views.sha256
   10ef656 Derivative's floorplan settings: the pin template named plainly ...
   release rebuild: PASS, 39 files equal to runs/release_views.sha256
   f5a4d2f Layout pictures of all four releases drawn again ...
   release rebuild: PASS, 39 files equal to runs/release_views.sha256
