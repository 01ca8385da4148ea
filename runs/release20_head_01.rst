release20_head_01: release 2.0 signed off at the head
======================================================

The derivative's work changed the Makefile, the flow's name lookups, the project's scripts, the testbench
and the model, and gave the top and its configuration engine a ``QUEUES`` parameter. This run shows that
release 2.0's two levels stay as released at the head. It ran ``make signoff`` on commit ``3a7b627`` with an
empty ``build/slice`` and ``build/top``, in 54 minutes on a machine that DRC draws shared.

Both levels were built again from the head. Their synthesized netlists and final DEFs are byte for byte
those of a clean build of commit ``3e90802``, and ``make equiv-release`` proves the head's netlists equal to
release 2.0's RTL read from that commit::

    checking equivalence of release 2.0's slice RTL and the synthesized aqm_slice
    Verdict: EQUIVALENT
    checking equivalence of release 2.0's top RTL and the synthesized aqm_top
    Verdict: EQUIVALENT

The bench at 512 queues makes exactly release 2.0's checks. ``scripts/bench_counts.py`` ran the head's bench
and commit ``3e90802``'s bench on the head's RTL for every run of ``design.json`` on seeds 1 and 2, and both
gave equal check counts and passed in all 22 runs (``bench counts: PASS (22 runs, equal check counts, both
benches pass)``).

Sign-off::

    SIGNOFF PASS aqm_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aqm_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every project check on the final databases passed: scan shift, reset simulation, lockstep with release
1.2's RTL, pins, floorplan, audit, flat timing, the boundary check, SLVT and bumps::

    flat: pass setup ss worst slack 38.6 ps, total negative 0.0 ps
    flat: pass hold ff worst slack 8.5 ps, total negative 0.0 ps
    flat: pass insertion 484.6 ps at u_pool.g_sum[1].sum[15]$_DFF_P_/CLK, at most 600 ps
    flat: pass skew 82.5 ps, from 402.0 ps at u_mgmt_if.u_outbound.storage[169]$_DFF_P_/CLK, at most 100 ps

The figures equal release ``release_09``'s: slice +46.5 ps and +8.4 ps, top +45.1 ps and +9.6 ps, 31.82 mW a
slice and 260.2 mW the block. The run was made without ``--release``, and its DRC drew sign-off's default
sample of windows only.
