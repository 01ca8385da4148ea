release_08: release 2.0 from a clean checkout, stopped
=====================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``cb5891a`` with an
empty ``build/``, started at 06:24 with 4 flow threads. Both levels had been built to GDS and the slice's
sign-off was under way when the run was stopped at 06:30. It gave no verdict and counts for nothing.

The same commit had passed sign-off at both levels in a build of its own, with ``SIGNOFF_FLAGS=--record``,
and every project check. While the integration notes were brought to that build, the top's hand-off LEF
showed 81 west pins on M4 and 64 on M6, where release 1.2 has 79 and 66. A comparison of the final DEFs with
those of release 1.2 (run ``release_07``) then found 235 of the slice's 268 signal pins and 869 of the top's
1,145 at other places or on other layers within their edges::

    pins: mgmt_in_data[18] on M4 at (0.0, 83.568, 0.084, 83.592), the table has M4 at (0.0, 83.376, 0.084, 83.4)
    pins: 869 of 1145 pins differ from the table
    pins: FAIL

The floorplans placed those pins with the pin placer, which follows the netlist, so the retimed RTL moved
them. Release 2.0 must keep release 1.2's pins, so the run was stopped. Commit ``5a0c405`` places every pin
that the floorplan does not compute from pin tables written from release 1.2's final DEFs
(``flow/pins_slice.txt``, ``flow/pins_top.txt``, by ``scripts/pin_table.py``), and ``make check-pins`` holds
both final layouts to them. The DRC window probes that had started on the layouts of ``cb5891a`` were
stopped too and count nowhere.
