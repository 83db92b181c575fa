Change order on run 13
======================

``make eco`` ran the change order on the final database of run 13, the
signed-off base revision (``06_signoff.rst``), as run 14 in ``runs.csv``.
It ran on a copy of run 13's final files (``ECO_BASE=build/base13``),
because the whole sign-off run was reading ``build/imphal_cfi`` at the time,
and the sign-off of the revision below read run 13's own folder.
As on run 9 (``eco_first.rst``), it moved the 139 egress pins by 833 M5
tracks (39.984 um), so the group spans x 164.988 to 224.604 um and ends
21.1 um from the north-east corner. It routed the moved nets again and found
every north port inside the new budgets, so the repair step did not run and
no standard cell changed. The script took under a minute and the GDS merge
two.

Ports
-----

Worst slack in ps of each port group from the script's port tables, timed by
the router on its own extraction: the base with the change order's budgets,
and the revision after the moved nets were routed again.

=====================  ======  =====  ==================  ========
Ports                  Corner  Check  Base, 450/495 ps    Revision
=====================  ======  =====  ==================  ========
Ingress data           SS      setup  119.8               119.8
Ingress data           FF      hold   18.4                18.4
Egress data            SS      setup  96.3                50.6
Egress data            FF      setup  234.8               210.7
Egress data            FF      hold   56.1                65.3
``in_ready``           SS      setup  238.6               238.6
``out_ready``          SS      setup  202.1               178.7
``out_ready``          FF      hold   38.7                49.6
=====================  ======  =====  ==================  ========

The 40 um of extra wire behind each egress port costs about 46 ps of setup
at SS, and the worst egress port is now ``out_tag[6]``.

Checks
------

.. code-block:: text

   standard cells 87751: added 0, resized 0, moved 0, removed 0, touched 0 (0.000%, at most 2%)
   PASS eco_check: budgets as the change order sets them, no port slack negative, 0.000% of the cells touched
   PASS selftest ingress_budget: in_data[5]: input delay -max 360, 450 ps, the change order sets 450 ps
   PASS selftest egress_budget: out_data[0]: no output delay -max, the change order sets 495 ps
   PASS selftest port_slack: out_data[0]: setup slack -1.0 ps at ss
   PASS selftest touched: FAIL eco_check: 1 fault
   PASS equivalence: build/imphal_cfi_eco/eco.v equals the RTL

The equivalence checker proved ``eco.v`` equal to the frozen RTL in mode
``replace`` with ``scan_en`` held at 0, as for the base.

Sign-off
--------

``signoff run signoff/imphal_cfi_eco.toml -j 6 -D base=build/imphal_cfi -D
eco=build/imphal_cfi_eco --record`` took 53 minutes and ended in ``SIGNOFF
PASS``, with the figures added to ``runs/signoff.csv``. The ``[frozen]``
table found no change beyond the egress pins, and the sign-off command's own
count of touched cells is 0:

.. code-block:: text

   pass output_setup/func/SS: 0.14165 ns (at least 0), u_egress.out_tag[6]$_DFFE_PP_/QN to out_tag[6]
   pass output_hold/func/FF: 0.062941 ns (at least 0), u_egress.out_data[36]$_DFFE_PP_/QN to out_data[36]
   pass setup/func/SS: 0.021543 ns (at least 0), u_whiten.data_input[66]$_DFF_P_/QN to u_whiten.product_i[2][18]$_DFF_P_/D
   pass hold/func/FF: 0.009974 ns (at least 0), gen_lane[2].u_lane.u_multiplier.multiplier_q[4]$_DFF_P_/QN to gen_lane[2].u_lane.u_multiplier.multiplier_q[5]$_DFF_P_/SI
   pass frozen clock_tree: 0 changes
   pass frozen placement: 0 changes
   pass goals eco_touched_pct: 0 (at most 2)
   SIGNOFF PASS imphal_cfi_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off gives ``out_tag[6]`` 141.7 ps at SS where the router's table gives
50.6 ps. As on run 9, the two pick a different register for the mean clock
arrival that the port budget counts from, and the project's check reads the
router's lower figure.

Not checked
-----------

The DRC deck ran on a sample of the die's windows, as for the base. Every
SRAM has a typical-only timing view, so the port slacks through an SRAM and
the power and drop figures are estimates.
