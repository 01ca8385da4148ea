top_signoff_02: the top with its slices signed off
==================================================

Stage reached: whole sign-off run of ``aqm_top`` with ``--record``, on the final database of
``top_route_04`` (525.1 x 161.3 um) and the views and GDS of the slice that ``slice_signoff_02`` signed
off.

With the slice's own run passing on the same GDS, ``levels`` passes and the slices now count with their
own power. Everything else that passed in ``top_signoff_01`` passes again::

    PASS  slack        setup +131.5 ps, hold +8.5 ps, both modes at SS and FF
    PASS  levels       1 of 1 items passed
    PASS  mutants      2 of 2 items passed
            fail drop/VDD: 18.66 % (at most 2.4), 131 mV at u_slice7 (460.911, 124.304)
            fail drop/VSS: 22.03 % (at most 2.4), 154 mV at u_slice7 (460.911, 124.048)
            fail rule/M4.W.3: 5351 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            fail rule/M4.S.2: 112 of 'Min. horizontal spacing between M4 : 40nm'
    SIGNOFF OPEN aqm_top (not signed off): 27 passed; open: ir, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_01
     - top_signoff_02
   * - Slices' power in the analysis
     - 0 (their run was older than their GDS)
     - their own run, 32.4 mW each
   * - Static drop, VDD and VSS
     - 0.68%, 1.16% (pass)
     - 18.66%, 22.03% (fail)
   * - Setup and hold slack
     - +131 ps, +8.5 ps
     - +131.5 ps, +8.5 ps
   * - Power of the block
     - without the slices
     - 267.6 mW
   * - levels
     - fail
     - pass

The drop is the one diagnosed in ``top_signoff_01``: each slice's current reaches the top grid in one
column at the middle of its 32 nm M6 supply pins, and the mirrored north row has half the cuts, so the
worst point sits in ``u_slice7``. The DRC markers lie inside the slices' metal, which the slice's own run
did not sample. Both stay open in ``signoff/pending``. The figures of this run are recorded in
``runs/signoff.csv``.
