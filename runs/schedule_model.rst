Schedule model: buffer count, ring depth and burst bound
========================================================

The schedule model (``python3 -m model.schedule``) runs a cycle model of the
segment schedule: six segment buffers taken in cyclic order, two backward and
two forward slots at one step every three cycles, the phase-track rings, the
fixed four-phase port schedule with a read latency of five cycles, and the
output at one symbol per cycle. Input is paced by a token bucket of rate 0.5
and depth B.

Cause
-----

With the ring rule first written (a new track may start once the track before
the newest one is completely read), a steady stream of short 32APSK frames
(1,440 + 1,440 + 360 symbols) fell behind. Every ring then holds a long track
followed by the short one, and the next long track waits for the long track's
whole forward pass. The chain backward, forward, backward on one ring takes
three passes of 4,320 cycles against an input period of 12,960 cycles for two
frames, so the back end lost about six cycles a frame. The model's own lines::

    case             frames  peak  free   slack  max B    rate  Msym/s  drift
    short 32APSK         10     6     0     497      0  0.4995   549.5     48

and with ``--burst 64 --repeat 12`` the same case overflowed after 120 frames.

Fix
---

A ring now holds three tracks. A backward slot may start a track once the track
two before the newest is read, and the new track is placed either past the end
of the newest track or past its base, following the reader of the older one. A
track word is never written over an unread word of another track. The
specification's segment schedule states the rule, and ``rtl/cr_track_ring.v``
implements it.

Burst bound
-----------

``--search`` raises B from 45 in steps and bisects below the first failure, for
each of the eight frame types and five random mixes. The largest bound with no
overflow is 658; B = 448 (70 % of it, rounded down to a multiple of 16) is the
specification's bound. After the fix, at B = 448::

    6 segment buffers, 3 tracks per ring, burst bound B = 448
    case             frames  peak  free   slack  max B    rate  Msym/s  drift
    normal QPSK           4     5     1    3303      -  0.5000   550.0      0
    normal 16APSK         4     6     0    2583      -  0.5000   550.0      0
    short 32APSK         10     6     0     423      -  0.5000   550.0      0
    mix seed 1           14     6     0     423      -  0.5000   550.0     -4
    PASS in 4.8 s

The check fails as it should with ``--buffers 5`` (7 of 13 cases overflow) and
with ``--burst 2000`` (7 of 13 overflow, peak 7).

Not covered
-----------

The model's pipeline latencies are named constants, not taken from the RTL.
The bench's workload run exercises short 32APSK frames only twice per pass, so
the two-track shortfall, which needs about 100 frames to overflow, is covered
by the model alone.
