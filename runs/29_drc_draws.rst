DRC draws over more of the die
==============================

Sign-off's DRC check runs the kit's deck on 184 of the die's 918 windows,
drawn by the command. On the release 1.2 layout (the build of run 28, a
clean clone of commit ``3721939``) the check ran four more times, each with
its own draw and folder::

    signoff run signoff/valencia_pfa.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN

Seeds 1 and 2 ran side by side from 07:08 to 07:44 on 26 Dec, beside run
28. Seeds 3 and 4 were started at 07:48, stopped by our memory guard at
08:07 while run 28 peaked (7 GB left), and ran again from 08:08 to 08:42.

=================  =========  ======  =============  ====================  =======
Draw               Windows    Result  Markers        Stock-block markers   Time
                                      judged         (not judged)
=================  =========  ======  =============  ====================  =======
run 28 (default)   184 / 918  pass    0              103,452               5,745 s
seed 1             184 / 918  pass    0              105,139               2,125 s
seed 2             184 / 918  pass    0              106,382               2,162 s
seed 3             184 / 918  pass    0              104,333               2,028 s
seed 4             184 / 918  pass    0              102,327               1,964 s
=================  =========  ======  =============  ====================  =======

Each draw also found every wire, via and pin of the database in the GDS, and
no cell differing between them. The stock-block markers lie in the rules that the kit's own blocks break
too (13 in each draw, 14 in run 28's), which sign-off does not judge.

The command numbers its windows within each draw and does not say where a
window lies, so the share of the die that the five draws cover together is
not known. Five draws of 184 windows cover at most all 918.

Seed 1 was also run on release 1.1's layout (``make release-rebuild
RELEASE_COMMIT=9e5e3b8``, the DEF of run 23) from 05:02 to 05:39: it passed
with no marker judged.
