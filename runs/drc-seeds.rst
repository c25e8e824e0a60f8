..
   ============================================================================
   drc-seeds.rst : further DRC draws on the signed-off layout
   ============================================================================

==========================================
Run drc-seeds: DRC windows beyond one draw
==========================================

The sign-off drc check runs the kit's deck on a sample of the die's windows:
105 of 522 on this layout. To cover more of the die, the drc check alone was
run again on the signed-off layout of run route-fp16 (routed DEF MD5
d7748663cf157e43b893ba41d1e0c5c7) with ten further seeds, each with a folder
of its own::

    signoff run signoff/imb.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN

Seeds 6 and 7 ran with -j 2.

1. Verdicts
===========

Every run passed (3 of 3 items: the GDS holds every wire, via, pin and cell
of the database, and the deck found no violation). The following table
gives each draw, the windows that it added to the earlier ones and the
windows covered so far.

===================================  ===========  =====  =========  =======
Draw                                 Verdict      Drawn  New        Covered
===================================  ===========  =====  =========  =======
Sign-off run route-fp16              PASS         105    105        105
Seed 2                               PASS         105    67         172
Seed 3                               PASS         105    44         216
Seed 4                               PASS         105    42         258
Seed 5                               PASS         105    26         284
Seed 6                               PASS         105    19         303
Seed 7                               PASS         105    18         321
Seed 8                               PASS         105    9          330
Seed 9                               PASS         105    9          339
Seed 10                              PASS         105    5          344
Seed 11                              PASS         105    5          349
===================================  ===========  =====  =========  =======

Between them the eleven draws covered 349 of the 522 windows (67%). The
other 173 windows were not checked.

2. Counting
===========

Each drawn window is kept by the check as a clipped GDS. The windows were
told apart by reading each clip with KLayout and taking the middle of the
extents of its shapes, leaving out the die frame; a window drawn twice gives
the same clip and so the same point. The check does not print its tiling,
so which 173 windows were never drawn is not known exactly. The draws
repeat more and more often, which suggests that the draw favours part of
the die. On an assumed grid of 29 by 18 windows, 167 of the tiles that no
draw reached have their centre over an SRAM macro, which the deck sees as a
black box without layout; this is an estimate, not a count of the check's
own windows.

Each draw also found 97,807 to 103,161 markers in the 14 rules that stock
blocks break too, which the check does not judge.
