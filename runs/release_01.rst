release_01: sign-off with the release bars
==========================================

Stage reached: ``signoff run --release`` on both levels, in a checkout of commit ``7ee49f4``, on the
build that ``make_signoff_02`` made from an empty ``build/`` at commit ``b96dbb1``. The two commits hold
the same RTL, constraints, flow scripts, tool scripts and sign-off configuration. They differ in the
Makefile's check recipes (both levels of the floorplan and audit checks now run whatever the first
gives), the documents and ``runs/``, including ``runs/signoff.csv`` with the figures that
``make_signoff_02`` recorded. Sign-off ran at -j 14, the slice first.

Verdicts::

    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

With the release bars the ``record`` check compares each run's main figures with ``runs/signoff.csv``
and passed at both levels, so the figures of ``make_signoff_02`` were reproduced within 2%.

Wall time: slice 15.5 minutes (02:29 to 02:45), top 31.3 minutes (02:45 to 03:16).

Not done
--------

``make signoff`` was not run again from a clean checkout of the commit that carries this record, since a
clean run takes 72 minutes and the session had no room for it. The release is therefore not complete,
and no commit is tagged ``v1.0``. The slice's starting utilization (52.54% against 54%) stays open in
``signoff/pending``.
