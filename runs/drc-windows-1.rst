drc-windows-1 and drc-windows-s1: the deck over several draws
=============================================================

Release 1.5 was called signed off while the sign-off command's drc had read only its default draw
of windows of 10 um, 66 of the base die's 330 and 62 of the strip's 308. The command picks a fifth
of the windows, weighted, and draws others with ``--seed``. These runs read the final GDS of both
revisions of release 1.5 (eco-18 and eco-s12, flow of commit ``6fb4db9``, unchanged) in 26 draws
(base) and 20 draws (strip): the default draw of signoff-17 and signoff-s12, and runs of
``signoff run signoff/gcu.toml -D variant=V --only drc --seed S -j 7``, two at a time, the last
six base draws at 14 threads alone.

Every draw's drc passed, with no marker beyond a stock block's. The stock rules' markers, which the
command counts and does not judge, came to 64,768 to 69,606 in a base draw and 58,604 to 67,059 in
a strip draw, in 15 to 18 rules. A draw took 5 to 9 minutes at 7 threads beside another, up to 14
minutes while other runs shared the machine, and about 4 minutes at 14 threads alone.

The seeds were picked among seeds 1 to 141 (base) and 1 to 140 (strip). Each was started and
stopped as soon as its window files were written (about 2 minutes), and the draws were run in the
order of the most windows that each added to those already read, until no seed looked at added
one.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - draws
     - base (drc-windows-1)
     - strip (drc-windows-s1)
   * - seeds, in the order run
     - default, 1, 2, 6, 21, 29, 20, 36, 7, 14, 11, 24, 35, 45, 86, 41, 71, 72, 4, 5, 10, 31, 75,
       76, 92, 118
     - default, 27, 21, 37, 23, 40, 9, 14, 8, 33, 5, 20, 32, 43, 53, 45, 96, 1, 2, 41
   * - windows added by each
     - 66, 52, 40, 38, 27, 21, 15, 12, 9, 8, 6, 5, 4, 4, 3, 2, 2, 2, and 1 for each of the last
       eight
     - 62, 54, 42, 33, 24, 20, 14, 12, 9, 8, 5, 5, 4, 4, 3, 2, 2, and 1 for each of the last three
   * - windows read
     - 324 of 330 (98.2%)
     - 306 of 308 (99.4%)
   * - unread
     - 6
     - 2

``make drc-windows`` (``scripts/drc_windows.py``) maps the windows. Each shows the draw that
read it first (0 for the default draw, then 1 to 9 and a to p in the order above), north up, and
'.' where no draw has read it. Base revision::

   die 146.124 x 217.890 um, 15 columns x 22 rows = 330 windows, window 9.742 x 9.904 um
    21  . 3 i 0 0 0 1 1 m n l 1 1 b p
    20  . 4 9 4 3 2 6 4 a a c 0 0 9 .
    19  o 3 k 1 1 0 3 3 0 3 0 2 2 4 .
    18  2 3 a 2 0 1 1 6 5 0 4 0 0 0 1
    17  2 0 6 0 0 2 0 6 1 4 1 3 0 0 2
    16  7 1 1 1 5 3 3 2 5 0 0 1 0 2 6
    15  5 5 2 2 8 3 0 5 0 0 4 0 5 0 0
    14  f f 7 6 4 1 0 1 2 5 2 0 3 2 4
    13  g e 2 8 5 b 1 0 0 2 2 1 1 1 8
    12  9 3 2 0 d 0 0 2 0 2 0 3 6 3 .
    11  c 1 5 e 0 0 3 7 0 6 2 1 8 2 j
    10  8 2 1 b 2 4 2 3 3 0 1 4 0 c b
     9  7 6 1 4 2 0 0 9 3 a 3 3 0 4 6
     8  1 3 4 9 a 4 1 1 1 3 0 1 3 1 5
     7  1 6 7 h 3 d 3 3 2 4 0 0 3 3 4
     6  g 9 0 5 2 d 4 4 4 2 3 0 3 2 7
     5  e 0 3 3 b h 4 6 4 0 6 5 0 7 5
     4  7 3 2 3 0 6 1 0 0 2 1 5 1 5 0
     3  c 1 3 9 0 1 1 0 1 5 1 1 6 1 5
     2  3 d 2 2 1 0 1 8 7 4 3 0 2 1 5
     1  4 4 0 8 2 4 1 9 8 1 2 2 0 0 .
     0  0 8 1 0 4 1 2 7 5 1 a 1 5 7 7
        0 1 2 3 4 5 6 7 8 9 0 1 2 3 4

Strip revision::

   die 132.678 x 217.890 um, 14 columns x 22 rows = 308 windows, window 9.477 x 9.904 um
    21  . 1 0 0 0 0 5 9 3 2 1 1 3 4
    20  . 1 1 2 1 5 b 2 5 2 3 0 0 3
    19  g b d 4 3 0 9 1 0 5 0 7 1 2
    18  3 1 d 8 0 2 7 5 4 0 1 0 0 0
    17  1 0 3 0 0 2 0 3 4 2 3 7 0 0
    16  1 1 8 2 6 7 3 5 5 0 0 3 0 1
    15  7 9 1 d 1 5 0 a 0 0 1 0 4 2
    14  3 j 5 3 2 3 0 5 3 5 1 0 2 4
    13  4 8 4 a 6 3 4 0 0 1 1 1 2 8
    12  7 4 1 0 f 0 0 3 0 7 0 2 1 3
    11  e 6 3 1 0 0 4 8 0 9 0 7 6 2
    10  0 5 2 3 9 2 6 6 2 0 3 2 0 6
     9  1 b 1 2 2 1 0 7 8 1 1 1 0 1
     8  2 e 2 7 c 1 6 6 3 2 0 4 1 8
     7  6 3 4 i 1 5 5 2 1 1 0 0 5 4
     6  9 6 1 9 8 f 2 2 1 5 1 0 2 9
     5  g 0 5 2 3 1 c 3 2 0 2 b 0 4
     4  a 3 1 a 6 b 3 4 4 2 2 3 1 1
     3  c a 4 7 0 h 2 0 1 3 1 1 1 2
     2  1 5 4 d 4 0 3 3 0 2 2 0 2 e
     1  2 2 0 6 1 1 6 7 4 2 3 2 0 0
     0  0 5 4 0 1 4 3 1 4 1 1 c 5 8
        0 1 2 3 4 5 6 7 8 9 0 1 2 3

Both checks end in FAIL, on 6 and 2 unread windows. The draw is not uniform. In both revisions the
windows at column 0, rows 20 and 21, lie 75 to 88% over the index fetcher's register file and hold
no cell. In the base revision four windows of the east band (column 14, rows 1, 12, 19 and 20) hold
1 to 10 logic cells among 335 to 362 filler, tap and decap cells. None of them was in any of the
142 base draws and 141 strip draws looked at (the default draw and every seed tried), while the
median window was in about 30 of them. The strip gives up the east band, so only the two windows
over the register file stay unread there. More seeds are not expected to reach them.

signoff/pending lists the unread windows as a fault of the command (key ``drc-windows``), and
neither revision is signed off while they stay unread. The line-end and wide-wire rules of
``make layout-rules`` are read on the whole die and pass (runs/release-1.5.rst).

Not run: the command's ``--release``, which reads the default draw again, and the flow's whole
deck on a whole die, which the machine's memory stopped in release 1.5.
