route-16: ``make signoff`` in one command on a clean clone
=========================================================

Route-16 is ``make signoff`` on a fresh clone of commit a595458 (the README
of release 1.0, whose flow and committed views are those of route-15) with
an empty build folder, run as one command, to show that a clean checkout
rebuilds the release and reads the same verdict. Nothing else ran on the
machine apart from ``make ci`` runs on other clones during its first 35
minutes, synthesis to global route (one stopped and started again; the flow
at 3 threads, the bench at 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15 (the release)
     - route-16
   * - ``make final views``
     - 5,345 s
     - 5,593 s
   * - ``signoff run`` at 8 jobs
     - 1,880 s, with ``--record``
     - 1,449 s
   * - own checks, views check
     - 898 s and 150 s, beside the sign-off run
     - after the sign-off run, in the same command
   * - ``make signoff`` in all
     - 8,273 s as the sum of its steps
     - 7,882 s (2 h 11 min)
   * - Detailed route, violations after passes 0 to 6
     - 17,238, 1,711, 719, 5, 2, 2, 0
     - the same
   * - ECO, before and after
     - setup +21.30 / +21.36 ps (WC), hold +9.93 / +9.11 ps (BC), slew 35 / 0
     - the same
   * - Verdict
     - SIGNOFF PASS, 28 checks (record not compared)
     - SIGNOFF PASS, 29 checks; record holds every figure of
       runs/signoff.csv, rebuilt holds the committed views equal
   * - Setup / hold, sign-off
     - +21.358 ps at SS / +9.113 ps at FF
     - the same
   * - Clock insertion and skew, own report
     - 274.0, 224.7, 200.0 ps; 60.0, 52.2, 49.5 ps
     - the same
   * - Model agreement
     - -0.88, -0.85, -0.80 ps
     - the same

``make signoff`` exits with status 2 because ``make own-checks`` fails on the
layout check's seven s_axis_tuser pins, the one open row of
signoff/pending; every other own check and the views check pass. The
layout, the views and every figure are equal to route-15's, so the flow
repeats exactly at its pinned thread counts.
