Flat timing judges the whole flat design
========================================

``make flat-timing`` (``scripts/flat_timing.mk``, ``scripts/flat_timing.tcl``)
now gives three verdicts in each corner's session:

* ``flat_design`` is new. It takes the worst setup at SS and the worst hold
  at FF over every timed path of the flat design: inside the top, inside
  each bank copy and across their boundary. Each must be non-negative. The
  verdict gives the figure, the endpoint and the start point, where the path
  runs (``top``, ``u_bankN``, ``port``, or from one to another), and how many
  endpoints are below zero. The other figure of each corner (hold at SS,
  setup at FF) is reported only.
* ``flat_ports`` is the old ``flat_timing`` verdict under a new name. It
  checks bank port paths in every instance, setup and hold, at SS and FF, as
  before, and its pass line now gives the worst figures.
* ``flat_skew`` is unchanged. Its line now says "core skew".

The top's port paths still count from the flat session's own mean arrival
(``at_mean_arrival`` in the committed constraints). Each log now prints that
reference register per clock, with its arrival and the mean (lines
``reference``). ``flat_timing.rpt`` opens with a whole-design table, the
endpoints below zero, and the reference table. ``worst.rpt`` adds the
endpoints below zero in end format. The make target's last line names the
groups that failed, and a session that stops before its verdicts gets a
``FAIL`` line of its own. ``make flat-timing-faults`` keeps its SS run on
``tests/cases/flat_timing_faults.sdc``. It adds
``tests/cases/flat_design_faults.sdc`` at SS and FF, side by side. That file
holds one path inside ``u_bank3`` to 100 ps and makes one path inside the
top take at least 600 ps. The check must then fail the whole design alone,
naming each endpoint, while bank port paths and skew pass.

The inputs were release 1.1's. The netlists and SPEFs are the ones that
release 1.1's flat run read (its logs under ``/var/cache/vue-rel2/flat``):
the sign-off's ``layout/final.v`` and ``parasitics/CORNER.spef`` of each
level. The sign-off extracts once, so its ``SS.spef``, ``FF.spef`` and
``TT.spef`` are the same file byte for byte. The flow's ``6_final.v`` of both
levels is identical to the sign-off's ``final.v``. The flow's ``6_final.spef``
is the same extraction written with another path divider. The constraints
are this checkout's ``constraints/vue/func.sdc``, which is unchanged since
4f09336. Before the change, the old script run on these inputs gave release
1.1's flat figures again, and its FF ``worst.rpt`` was byte for byte the
release run's. The command was::

   R=/var/cache/vue-rel2
   make flat-timing FLAT_WORK=/var/cache/vue-flat12/rel-1.1 FLAT_THREADS=2 \
     FLAT_TOP_NETLIST=$R/signoff/vue/layout/final.v \
     FLAT_TOP_SPEF=$R/signoff/vue/parasitics/CORNER.spef \
     FLAT_BANK_NETLIST=$R/signoff/vue_bank/layout/final.v \
     FLAT_BANK_SPEF=$R/signoff/vue_bank/parasitics/CORNER.spef

It took 104 s with two sessions of two threads each. As printed:

.. code-block:: text

   SS: PASS flat_design: whole design, setup +5.17 ps at SS, u_control.done_seen[6]$_SDFF_PP0_/D <- u_core_reset.bank_aligned_reset$_DFF_P_/QN (top)
   SS: PASS flat_ports: bank port paths of 8 instances, worst setup +243.81 ps, worst hold +100.45 ps at SS
   SS: PASS flat_skew: core skew 81.95 ps at SS (limit 100 ps)
   FF: FAIL flat_design: whole design, hold -2.09 ps at FF, u_ingress0.u_port.skid_data[44]$_DFF_P_/D <- upd0_data[44] (port to top), 7 endpoints below zero, total -7.05 ps, see /var/cache/vue-flat12/rel-1.1/FF/flat_timing.rpt
   FF: PASS flat_ports: bank port paths of 8 instances, worst setup +530.05 ps, worst hold +27.88 ps at FF
   FF: PASS flat_skew: core skew 64.52 ps at FF (limit 100 ps)
   flat-timing: FAIL: whole design at FF; reports in /var/cache/vue-flat12/rel-1.1/SS and /var/cache/vue-flat12/rel-1.1/FF

Seven update-port input paths into skid registers miss hold at FF, not the
five that the release record shows. Its report listed only the first five of
each group. From ``FF/flat_timing.rpt``:

.. code-block:: text

   check judged     worst below zero      total  where          endpoint <- start point
   setup no        198.51          0       0.00  top to port    scan_out[6] <- u_ingress0.u_port.skid_data[4]$_DFF_P_/QN
   hold  yes        -2.09          7      -7.05  port to top    u_ingress0.u_port.skid_data[44]$_DFF_P_/D <- upd0_data[44]

       -2.09  port to top    u_ingress0.u_port.skid_data[44]$_DFF_P_/D <- upd0_data[44]
       -1.57  port to top    u_ingress0.u_port.skid_data[3]$_DFF_P_/D <- upd0_data[3]
       -1.04  port to top    u_ingress3.u_port.skid_data[46]$_DFF_P_/D <- upd3_data[46]
       -0.95  port to top    u_ingress0.u_port.skid_data[48]$_DFF_P_/D <- upd0_data[48]
       -0.68  port to top    u_ingress0.u_port.skid_data[38]$_DFF_P_/D <- upd0_data[38]
       -0.48  port to top    u_ingress0.u_port.skid_data[40]$_DFF_P_/D <- upd0_data[40]
       -0.22  port to top    u_ingress0.u_port.skid_data[51]$_DFF_P_/D <- upd0_data[51]

The worst hold path (``FF/worst.rpt``) starts at its reference's early
arrival, 271.99 ps:

.. code-block:: text

                             0.00    0.00   clock clk (rise edge)
                           271.99  271.99   clock network delay (propagated)
                             0.00  271.99 v input external delay
        1   10.92   20.54   13.56  285.55 v upd0_data[44] (in)
        1    0.71   14.59   41.74  355.12 v hold11607/Y (HB4xp67_ASAP7_75t_R)
                                   355.17   data arrival time
                           344.68  344.68   clock network delay (propagated)
                             8.00  352.68   clock uncertainty
                             4.58  357.26   library hold time
                                    -2.09   slack (VIOLATED)

``make flat-timing-faults`` ran with the same overrides in 196 s. As printed:

.. code-block:: text

   SS: FAIL flat_design: whole design, setup -896.83 ps at SS, u_link5/sts_rmw$_SDFF_PP0_/D <- u_bank5/u_rmw.s3_valid$_SDFF_PP0_/QN (u_bank5 to top), 23830 endpoints below zero, total -5497802.27 ps, see /var/cache/vue-flat12/rel-1.1/faults/flat_timing.rpt
   SS: FAIL flat_ports: bank port paths, hold -1067.96 ps at u_bank5 drn input (u_link5/bank_drn_addr[5]$_DFFE_PP_/QN to u_bank5/u_ports.drain_address[5]$_DFF_P_/D), and 119 more in /var/cache/vue-flat12/rel-1.1/faults/flat_timing.rpt
   SS: FAIL flat_skew: core skew 802.30 ps at SS (limit 100 ps)
   SS: FAIL flat_design: whole design, setup -251.07 ps at SS, u_bank3/u_rmw.forward_s3$_DFF_P_/D <- u_bank3/u_rmw.s1_index[3]$_DFF_P_/QN (u_bank3), 1 endpoint below zero, total -251.07 ps, see /var/cache/vue-flat12/rel-1.1/faults/design/SS/flat_timing.rpt
   SS: PASS flat_ports: bank port paths of 8 instances, worst setup +243.81 ps, worst hold +100.45 ps at SS
   SS: PASS flat_skew: core skew 81.95 ps at SS (limit 100 ps)
   FF: FAIL flat_design: whole design, hold -560.06 ps at FF, u_control.drain_start$_SDFF_PP0_/D <- u_reg_core.command_drain$_SDFF_PP0_/QN (top), 8 endpoints below zero, total -567.11 ps, see /var/cache/vue-flat12/rel-1.1/faults/design/FF/flat_timing.rpt
   FF: PASS flat_ports: bank port paths of 8 instances, worst setup +530.05 ps, worst hold +27.88 ps at FF
   FF: PASS flat_skew: core skew 64.52 ps at FF (limit 100 ps)
   flat_timing failed the faulty constraints as it should

Reference registers of ``clk``. Arrival is the midpoint of early and late,
with the early arrival in brackets. The sign-off's figures come from its
``timing/func/CORNER/sta.tsv`` (lines ``reference`` and ``sink``). The
sign-off records only the midpoint, so its early arrivals were read on the
same pins in this run's flat session, where they arrive at the same
midpoints. Release 1.1's flat run logged no reference. Its FF ``worst.rpt``
names ``u_bank7/u_queue.g_entry[30].entry[38]$_DFF_P_/CLK`` on the output
delay of ``scan_out[6]``, and its hold path above starts at 271.99 ps, as in
this run.

==============  ======  =================================================  ===============  ==================
View            Corner  Register                                           Arrival (early)  Mean (pins)
==============  ======  =================================================  ===============  ==================
Top sign-off    SS      ``u_link2/bank_req_value[17]$_DFFE_PP_``           440.51 (409.78)  440.51 ps (5,081)
Top sign-off    FF      ``u_drain_output.write_pointer[3]$_SDFFE_PP0P_``   297.72 (277.56)  297.70 ps (5,081)
Flat, this run  SS      ``u_bank6/u_rmw.s3_data[13]$_DFF_P_``              455.16 (421.51)  455.16 ps (30,257)
Flat, this run  FF      ``u_bank7/u_queue.g_entry[30].entry[38]$_DFF_P_``  294.97 (271.99)  294.97 ps (30,257)
==============  ======  =================================================  ===============  ==================

The sign-off reads the banks as macros and takes its mean over the top's own
registers. Flat timing takes it over every clock pin of both levels, so it
picks a bank register. At SS the flat reference stands 14.66 ps later
(11.73 ps on the early arrival), and at FF 2.75 ps earlier (5.58 ps on the
early arrival). Those 5.58 ps are the gap between the sign-off's +3.48 ps
and flat timing's -2.09 ps at ``u_ingress0.u_port.skid_data[44]/D``. For
``pclk`` both views pick the same register at each corner
(``u_apb_slave.u_acknowledge_sync.data_out$_DFF_P_``, 76.79 ps at SS;
``u_apb_slave.address[3]$_DFFE_PP_``, 47.77 ps at FF).

Not run: ``make signoff`` and ``make handoff``. The hand-off still finds the
same three reports under each corner. The check was not run on ``build/``,
which was being rebuilt. Only the functional mode was timed, at SS and FF;
there was no shift mode and no TT. Nothing was done about the seven hold
misses. The README still says that the flat check judges bank port paths
only, and it lists five misses. ``runs/runs.rst`` does not list this record.
