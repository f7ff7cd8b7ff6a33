Flow checks on bad inputs
=========================

The flow through global placement must stop on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro and an unconnected
supply. Each was planted once in a clean checkout of commit 32fafca, on a
copy of its scan-swapped database, and the global placement stage was run
alone (``STAGE=global_place`` through the stage runner, as ``make`` runs it).
The committed files were left as they are.

Each stage exited with 2, on these lines:

- ``get_ports rst_noc_x`` in place of ``rst_noc_n``:
  ``[ERROR STA-0366] port 'rst_noc_x' not found``, at line 108 of
  ``constraints/func.sdc``.
- The input delays of the four resets removed:
  ``check_setup: 4 input port(s) missing set_input_delay`` and
  ``4 unconstrained endpoint(s), first u_rst_apb.chain[0]$_DFF_P_/D``.
- ``u_ring1`` moved onto ``u_ring0``:
  ``macros u_reasm.u_ring1.u_macro and u_reasm.u_ring0.u_macro overlap``.
- The VDD pin of one cell cut from its net:
  ``supply pin _125052_/VDD has no net``.

On the unplanted database the same stage passes (``The run ends: pass``).

Early sign-off check
--------------------

``signoff run signoff/marias_brg.toml --early`` on the placed DEF of the same
commit passed every check that it runs, in 6.5 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 21 s
    PASS  exceptions   3 of 3 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 385 s
            note: timed by set_max_delay alone, with no port budget: rst_apb_n, rst_fab_n, rst_noc_n, rst_tl_n
    PASS  sdc          23 of 23 items passed, 387 s
    SIGNOFF PARTIAL marias_brg (not signed off): 5 passed

An earlier run, before the shift constraints lost their clk_fab to clk_apb
bound, failed ``exceptions``: in shift mode that crossing carries only the
reset, which case analysis holds constant, so the bound matched no path.
