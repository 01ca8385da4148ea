release_03: release bars on 766bcbc, stopped at the top
=======================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``766bcbc`` with an
empty ``build/``. The flow built both levels to GDS, and the slice's sign-off under the release bars
(``slice_signoff_07``) passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run was stopped during the top's sign-off (``top_signoff_07``), before any verdict, because the top
it had built was not the top of ``make_signoff_03``, whose figures ``runs/signoff.csv`` holds.

Diagnosis
---------

The slice's final DEF, netlist and LEF of this build equal those of ``make_signoff_03`` byte for byte,
and the top's floorplan and power grid do too. The top's global placement differs, and from there on
every stage. The flow's final timing of the top gave +29.5 ps setup here against +57.4 ps in
``make_signoff_03``, more than the 20 ps that ``record`` allows for a slack.

``make_signoff_03`` had been built in steps. After the port-buffer change the slice was rebuilt from
detailed placement and its views changed. The top's floorplan stamp holds the slice's LEF and timing
view, so the floorplan ran again, but it came out byte for byte the same. The later top stages
stamped only the database before them, so they were not run again, and the top kept a global
placement that had been timed with the slice view of ``d6c5bc4``. A clean build times it with the
slice view of ``a3f433c``.

Fix
---

Commit ``7c522c7`` puts the slice's LEF and timing view into the stamp of every top stage. Run in the
build of ``make_signoff_03``, ``make views`` then ran the top again from its floorplan, and the global
placement, final DEF and netlist came out equal to those of this clean build. The top's figures were
then written again with ``signoff run signoff/aqm_top.toml --record`` on that build
(``top_signoff_08``), and the release bars were run from a clean checkout once more (``release_04``).

Not done
--------

The top's sign-off of this run was stopped, so it gave no verdict. The project's scripts on the final
databases did not run.
