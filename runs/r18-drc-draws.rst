r18: DRC of the signed-off layout on ten window draws
=====================================================

The sign-off's DRC check runs the kit's deck on 72 of the die's 360 windows
and draws others with ``--seed``. To see more of the die, the check was run
alone on the r16 layout with seeds 2 to 10, each with its own output folder,
after the release run r17 (seed 1), from 01:40 to 02:39 UTC on 24 December:

.. code-block:: text

   signoff run signoff/lze_engine.toml -j 8 --only drc --seed 2 --out build/signoff/drc_seed2
   signoff run signoff/lze_engine.toml -j 3 --only drc --seed N --out build/signoff/drc_seedN   (N = 3 to 10, four at a time)

Every draw passed with no marker beyond the rules that stock blocks break
too:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Markers judged
     - Markers in stock rules
   * - 1 (run r17)
     - pass
     - 0
     - 50,122 in 15 rules
   * - 2 to 10
     - pass
     - 0
     - 47,239 to 50,687 in 14 rules

One seed took 8 minutes on 8 threads and 4.2 GB. The draws overlap: by the
centres of the cell outlines in each window's GDS, the ten draws hold 294
distinct windows, against about 321 expected from ten independent draws of
a fifth. The other windows were not checked, and in every window the
register files are black boxes with only their LEF pins, since the kit ships
no layout for them.
