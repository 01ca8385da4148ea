release_06: release run of commit bb6a0c7, stopped
=================================================

Stage reached: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``bb6a0c7`` with an empty
``build/``, stopped after 10 minutes during the changed slice's sign-off. Nothing failed before it was
stopped.

The run was stopped because a check of the slice views on sign-off's parasitics, made while it ran on the
build of run ``eco_signoff_01``, found the top's sign-off up to 1.7 ps kinder than flat timing on paths
across the slice boundary (run ``flat_paths_01``, section on sign-off's parasitics). The views that the
top's sign-off reads are now written from sign-off's own parasitics of the slice, and release 1.2 is run
``release_07``.

The run's copies of the project for the faults check, about 10 GB, stayed in ``/var/tmp`` after the stop
and filled the disk in run ``base_signoff_02``. They were removed before ``release_07``.
