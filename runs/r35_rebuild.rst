=================================================
r35: mutants again, and a rebuild from empty
=================================================

Run r35 is on commit 7fbe6ce, on a new machine with an empty build/
folder. It tries the top's mutants check again, since it stands on a
'tool:' pending row, and rebuilds both levels with ``make signoff`` to
see whether the committed files give run r34's figures.

Mutants at the top
==================

``signoff run signoff/srch_top.toml --only mutants -j 6`` (signoff 1.6d,
as in runs r32 to r34) took 1,168 s. It read 24 of 30 over all modules,
against the bar of 26, with the same six survivors as run r32: numbers 5,
8, 9, 16, 19 and 20. Control logic gave 15 of 20, against the bar of 14.
Two mutants were set aside by the command's rule for RAM pins and scan
mode and drawn again. Each of the six survivors has a proof in
tests/proofs that it changes no output in the environment that the top
gives its module (``make check-proofs``). The check replaces a mutant
only on a proof from free inputs, so the row in signoff/pending stays
open with its 'tool:' reason.

Rebuild
=======

``make signoff`` (NUM_CORES 4, SIGNOFF_CORES 8) started from an empty
build/ folder at the same time as the mutants check above. Every stage
ran, since nothing was built; the top's stages took 5,975 s from
synthesis to the stream, 1,877 s of it in detailed routing.

The stages gave run r34's figures. The closing ECO added the same six
buffers in free sites, and its own extraction read the same slacks:

.. code-block:: text

   eco_close, after
   slow setup wns   0.102 tns     0.000  hold wns   0.037 tns     0.000
   fast setup wns   1.765 tns     0.000  hold wns   0.020 tns     0.000

Both sign-offs wrote runs/signoff.csv with exactly the rows that run
r33 (slice) and run r34 (top) had written:

==========================  ========================  ========================
Figure                      srch_slice                srch_top
==========================  ========================  ========================
Sign-off                    PASS, 29 groups           OPEN, 29 groups pass;
                                                      mutants' 'tool:' row
Setup, slow corner          +0.327 ns                 +0.102 ns
Hold, fast corner           +0.076 ns                 +0.020 ns
Cell area                   495,255 um2               1,003,222 um2
Power (workload, typical)   32.51 mW                  158.73 mW
Mutants over all modules    --                        24 of 30, control 15
                                                      of 20 (3,977 s)
==========================  ========================  ========================

The project checks on the final databases ran as ``make signoff`` runs
them:

=======================  ======================================================
Check                    r35
=======================  ======================================================
flat timing              PASS, 8 runs, setup +0.102 ns (func slow), hold
                         +0.008 ns (func fast), 463 s
MBIST simulation         PASS, 20 SRAMs, 14 aborts, build 2,286 s, run 3,309 s
antenna, slice stream    PASS, 10 markers of 200.4 on one SRAM input
                         (495 s of KLayout time)
antenna, top stream      PASS, 40 markers of 200 to 202.1 on Metal2 to
                         TopMetal2, within 220 (1,352 s of KLayout time)
TopMetal, top stream     PASS, no marker, TM2.bR and its unshielded form
                         included
skew (top)               FAIL, shift clk_shift3 1.002 ns and clk_core against
                         clk_cfg +0.497 ns; release 1.2 read every
                         phase within 0.8 ns and -0.411 ns on the pairs
other checks             PASS: size, both floorplans, four-state run, scan at
                         both levels, hold buffers, IR in shift, proofs
=======================  ======================================================

``make signoff`` ended in MAKE SIGNOFF FAIL on check-skew-top alone, whose
figures are worse than release 1.2's and were not those of
signoff/pending (run record r36 takes this up). The
slacks, areas, powers, antenna ratios and marker counts above are the
ones that runs r33 and r34 gave. The skew check's shift figure read
1.002 ns, where run r34's read 1.001 ns, and the run times differ.
