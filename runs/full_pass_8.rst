Flow changes after pass9 (flow trial and run pass11)
====================================================

Three changes of the flow answer misses of pass9's sign-off run and own checks (runs/full_pass_7.rst,
section 7). They leave the RTL and the placement alone, so they were tried on pass9's placement and then
run in pass11, a clean clone with the frozen RTL.

1. The changes
--------------

.. table:: Flow changes and the pass9 figures that they answer.

   ===================  ==================================================  ===============================
   Stage                Change                                              pass9 figure
   ===================  ==================================================  ===============================
   tree (cts.tcl)       a copy for loads behind a macro hangs on its        fanout 9 on
                        driver's input net only within the fanout limit     clkbuf_1_0_0_tx_word_clk
   global route         rx_word_clk and pix_clk branches whose registers    skew 0.713 and 0.808 ns
   (route.tcl)          all arrive early get a delay chain at their input,
                        up to 0.45 ns under the latest register
   global route         no rebuffer-chain removal after the setup repair    (crash, section 2)
   ECO (eco.tcl)        each clock's worst path is sized up a step at a     tx_word_clk -0.545 ns
                        time while its slack improves
   ECO (eco.tcl)        nets over a slew or capacitance limit on the        617.8 fF on a line-buffer
                        extracted wires get a buffer at their driver        enable net
   ===================  ==================================================  ===============================

The branch padding works on the global router's wires, after the trunk and leaf repairs and before the
balance of core_clk against axi_clk. It walks the tree from the port, takes the earliest and latest
register under each input pin, and pads a branch whose registers all arrive early with
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_1`` cells at 0.30, 0.12 and 0.08 ns. A branch
that also holds late registers is opened further down. core_clk and axi_clk are left to the schedule and
to their balance against each other.

2. Trial on pass9's placement
-----------------------------

A scratch clone of 5ae5233 with the changes applied ran the tree and global-route stages from pass9's
detail-placed database on seven threads. Its tree differs from pass9's through the tree-stage change.
Its tree-stage and global-route databases later came out byte-identical to those of pass11 (section 3),
built on eight threads, so its figures are pass11's.
Its first global-route stage stopped in the chain removal that follows the setup repair::

   global route: 91 rebuffer chain cells removed, setup before -2.754 ns (TNS -496.763)
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    ...
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

although 67c6456 legalizes and reroutes the chain cells' nets before that removal. Commit f089e0b drops
the removal from this stage (the placement and tree stages keep theirs), and the stage then ran through.
The branch padding printed::

   clock balance rx_word_clk: clkbuf_1_0_0_rx_word_clk/A 0.489 ns early, 3 delay cells
   clock balance rx_word_clk: registers 1.737 to 2.676 ns, 3 branches padded
   clock balance pix_clk: clkbuf_1_0_0_pix_clk_regs/A 0.324 ns early, 1 delay cells
   clock balance pix_clk: registers 1.344 to 2.119 ns, 7 branches padded

A scratch script read both global-route databases with the router's parasitics, with the skew taken as
the own clock report takes it (registers outside the scheduled groups, macros left out).

.. table:: Global route of pass9's placement, slow corner, func mode (scratch script).

   =======================================  ==================  ==================
   Figure                                   pass9               trial
   =======================================  ==================  ==================
   core_clk WNS / TNS (ns)                  -2.748 / -395.8     -2.859 / -498.8
   tx_word_clk WNS (ns)                     met                 -0.053
   core_clk skew / insertion (ns)           1.007 / 2.912       0.964 / 2.898
   rx_word_clk skew (ns)                    0.867               0.462
   pix_clk skew (ns)                        0.727               0.436
   tx_word_clk skew (ns)                    0.378               0.586
   axi_clk skew (ns)                        0.211               0.212
   clock pins over the fanout limit         1                   0
   =======================================  ==================  ==================

The padding takes rx_word_clk and pix_clk under the 0.6 ns bar on the router's wires, and the tx clock
buffer keeps to its limit. The new tree gives tx_word_clk a skew of 0.586 ns, close to the bar, and
core_clk 0.1 ns less setup slack and 100 ns more TNS, part of which is the chain removal that this stage
no longer makes. None of these is a sign-off figure yet: the router's parasitics read pass9's routed
skews of rx_word_clk and pix_clk 0.15 ns high and 0.08 ns low.

The ECO stage's new steps were run on pass9's filled database by a copy of eco.tcl cut after the hold
repair (two threads, no reroute): 37 nets buffered at their drivers (31 in pass9's own ECO stage),
tx_word_clk's worst path from -0.539 to +0.026 ns on the stage's estimate, core_clk's from -2.717 to
-2.678 ns, and no pin over a slew or capacitance limit after it. The one fanout miss left was the tx clock
buffer of pass9's tree, which the tree-stage change removes.

3. pass11
---------

pass11 is a clean clone of d1c979d (frozen RTL a83347c, flow with the changes above). Its stamps match
pass9's synthesis and placement, which were copied in, so ``make signoff`` (eight threads, fourteen for
detailed routing and after) started at the tree stage.

Its tree stage printed the same lines as the trial's::

   tree stage: 155 rebuffer chain cells removed, setup before -2.057 ns (TNS -205.565)
   tree stage, second round: after removal and sizing, setup -1.989 ns (TNS -103.154)

and global routing (no overflow, 12.57 m of wire against pass9's 12.53 m) ended::

   == global route, after repair
   worst slack max -2.83
   worst slack min 0.05
   tns max -497.28

Both databases are byte-identical to the trial's, so the table of section 2 holds for pass11. Detailed
routing started at 17:21 on fourteen threads. The later stages, the ECO with its new steps, the own
checks and the sign-off run have no figures yet, and pass9 stays the run of record until they do.
