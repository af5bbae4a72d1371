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

``make signoff`` started from an empty build/ folder. Its results are
not yet recorded here.
