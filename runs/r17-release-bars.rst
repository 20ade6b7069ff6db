r17: whole sign-off of the r16 layout with the release bars
============================================================

``signoff run signoff/lze_engine.toml -j 8 --release --out
build/signoff/lze_engine_release`` ran on the layout that run r16 rebuilt,
from 00:59 to 01:38 UTC on 24 December. With ``--release`` nothing may be
open, and the record check compares each figure of the run with
``runs/signoff.csv`` instead of writing it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1746 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lze_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure was measured again at its recorded value (setup
+65.429 ps, hold +8.74 ps, power 104.91 mW, 6.739 cycles per byte). The
ECO configuration was not run with the release bars, since its frozen check
is open (``signoff/pending``) and an open item fails a release run.
