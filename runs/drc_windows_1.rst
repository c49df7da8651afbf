DRC on further windows of the release layouts
=============================================

The sign-off command runs the kit's deck on a sample of each die's 10 um windows, 61 of the
partition's 304 and 496 of the top's 2,480, and draws another sample with ``--seed``. After
the release run, its DRC check ran again on the release layouts of ``release_1`` with other
seeds, each run alone with its own output folder::

  signoff run signoff/dstt_port.toml --only drc --seed N -j 8 --out build/signoff/drc_port_seedN
  signoff run signoff/dstt_top.toml --only drc --seed 1 -j 6 --out build/signoff/drc_top_seed1

The partition was drawn eight more times (seeds 1 to 8, about 6 minutes each) and the top
once more (seed 1, 60 minutes beside the partition's runs). Every run passed, with no marker
in a rule that the command judges::

  PASS  drc          3 of 3 items passed, 361 s
          note: the deck ran on 61 of the die's 304 windows; --seed draws others
          note: 59957 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 3588 s
          note: the deck ran on 496 of the die's 2480 windows; --seed draws others
          note: 644361 markers lie in 14 rules that stock blocks break too, and are not judged

Results
-------

=========  =======  ==================  ============  ====================================
Level      Seed     Windows of the die  Verdict       Stock rules with markers (not judged)
=========  =======  ==================  ============  ====================================
dstt_port  release  61 of 304           PASS          11
dstt_port  1 to 8   61 of 304 each      PASS in all   12 or 13
dstt_top   release  496 of 2,480        PASS          13
dstt_top   1        496 of 2,480        PASS          14
=========  =======  ==================  ============  ====================================

Draws of different seeds can overlap, and the command does not list which windows it drew,
so the number of distinct windows checked is not known. Nine draws of 61 windows make 549
window runs on the partition's 304, and two draws make 992 on the top's 2,480. The windows
that no draw reached were not checked. The stock rules seen vary with the windows drawn, and
the command reports them without judging them, as it does at sign-off.
