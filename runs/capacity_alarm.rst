Capacity alarm at release
=========================

The bench run ``test=alarm`` starts the working lanes at 0 ns and the
protection lanes 700 ns later, all at +100 ppm, which is beyond the skew
that the block covers. The specification wants one alarm, to protection,
and the working group running alone. At commit 58a8783 (EB_DEPTH 8,
near-full at EB_DEPTH - 4 entries) the run failed::

  BENCH FAIL 700 ns release: joined 00, expected 01 (STATUS 0x00000219)
  BENCH FAIL ALARMS 0x00010001 at 700 ns
  BENCH FAIL scoreboard: block 327376 of group 1 follows block 327384 of group 0

Probes in a scratch copy of the aligner and the top (not committed)
showed two causes. The near-full flag fell and rose again while the
working lanes drained after the release, so a second alarm hit working.
And once working had left, protection was released at the frame start
that working had already delivered, which repeated eight blocks.

The flag now falls only when the buffer is empty, and the aligner keeps
the number of the last frame start read past after every group has left.
That left the reaction itself: from the alarm to the first entry that
the early lane's delay line takes again, about 13 core cycles, in which
about nine entries arrive. The same probes gave, for each depth and
near-full level, over seeds 10, 21 and 31 of the alarm run and seeds 7,
22, 23 and 24 of the skew run (650 ns in every gather phase):

======== ============= ============== ==============================
Depth    Near-full at  alarm runs     skew runs
======== ============= ============== ==============================
8        2 entries     3 fail         4 fail (alarm at 650 ns)
10       3 entries     3 fail         4 pass
12       3 entries     3 pass         4 pass
12       5 entries     3 fail         4 pass
======== ============= ============== ==============================

Below 3 entries 650 ns of skew raised the alarm; with fewer than nine
entries above the level the early lane overflowed. Seed 32 still
overflowed at depth 12 by one entry, because the delay line counted a
fetched word's place a cycle late; counting it at once (commit 14ba47b)
made seeds 10, 21 and 31 to 34 pass. ``EB_DEPTH`` is therefore 12 with
the level at ``EB_DEPTH`` - 9. The margin is thin: the reaction must stay
within nine entries, and the run list keeps two seeds of the alarm run.
