.. ----------------------------------------------------------------------------
.. r36_e24_synthesis.rst  The 24-entry derivative's first synthesis
.. ----------------------------------------------------------------------------

=====================================================
r36: the 24-entry derivative's first synthesis
=====================================================

Run r36 is the derivative's first synthesis at 847 ps, from the copy that
``make e24-src`` writes (release 1.1's patches and the derivative's RTL
patch, which sets the top's default ``ENTRIES`` to 24), synthesized with
``ENTRIES=24`` on the copy's command line. It took 31 s.

.. code-block:: text

   item                        count
   logic cells                 79101
   flops                       14185
   clock gates                   216
   standard cells              93502
   SRAM macros                    16
   cell area um2             13062.7
   SLVT share %                 15.8

The table compares it with the estimates of the specification's rule (420
cells an entry, 12,800 that do not scale) and of the larger age matrix (276
pairs a queue instead of 190), and with release 1.0's RTL at 20 entries,
synthesized by the same script in this checkout.

====================  ============  ==========  ==========  ==============
Figure                Release 1.0   Rule        Age matrix  Derivative
                      (20 entries)  estimate    estimate    (r36)
====================  ============  ==========  ==========  ==============
standard cells        80,829        93,400      95,500      93,502
flops                 12,009        n/a         14,100      14,185
clock gates           184           n/a         n/a         216
cell area (um2)       11,170.3      n/a         n/a         13,062.7
====================  ============  ==========  ==========  ==============

The count lands on the rule's estimate and 2% under the age-matrix one; the
flops are 85 over it. Cells grew 15.7% and area 16.9% for 20% more entries.

**Entry check.** ``make e24-check-entries`` counts the ``fast_ready`` flops
of each queue:

.. code-block:: text

   entry check: build/e24/flow/synth/phlox_iq.v: 192 fast_ready flops, expected 8 x 24 = 192
   entry check: PASS

It fails on release 1.0's netlist and on release 1.2's (each queue holds
20, 160 flops in all), which is what a derivative synthesized without the
count on the command line would give:

.. code-block:: text

   entry check: .../grade_1g25/flow/synth/phlox_iq.v: 160 fast_ready flops, expected 8 x 24 = 192
     u_queue0 has 20 (indices 0 to 19)
   entry check: FAIL

**First function check.** The locked bench and model on the derivative's
copy, ``signoff run signoff/phlox_iq_e24.toml --only design,bench``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        16 of 16 items passed, 398 s
   figures: bench_virus_start_ns=141 bench_virus_end_ns=211 bench_uops_per_cycle=6 bench_cycles=1711

All 12 bench runs pass, with 6.0 micro-ops a cycle, 1,711 cycles in the
workload run and the virus window at 141 to 211 ns, the figures of the
stand-in configuration that the plan's review recorded. Nothing went into
the bench's pending list.
