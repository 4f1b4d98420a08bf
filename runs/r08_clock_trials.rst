=====================================================
Run r08: clk_core trunk and regional tree trials
=====================================================

The regional trees of run r06 were five to seven levels deep and gave an
insertion delay of up to 6.96 ns at ss. Nine trials of the clock hooks ran on
one legalized, non-timing-driven placement of the current RTL (flow variant
``ck``, made by ``make ci-place``), each without timing repair, judged with
placement parasitics at ss by the balance hook's report. The scratch driver
loaded ``3_place.odb``, sourced the trunk hook, ran the tree builder on
clk_dmd and hclk, and sourced the balance hook with repair turned off.

A trace of the latest combine sink in the first own-tree trial (t1) showed
where the time went:

::

   held[15]/CLK                     9.215  <- clock_tree_combine_l0_47/X  clkbuf_16   fanout 24
   clock_tree_combine_l0_47/A       8.337  <- clock_tree_combine_l1_3/X   clkbuf_16   slew 1.03
   clock_tree_combine_l1_3/A        6.291  <- u_gate_combine/GCLK         sdlclkp_4   slew 4.46
   u_gate_combine/CLK               2.631  <- clock_trunk_combine_pad0/X  clkdlybuf4s15_1
   clock_trunk_combine_0/A          1.047  <- u_mux_core/X                mux2_4      fanout 5

The gate cell drove seven buffers spread over the region (4.46 ns slew), and
the test mux sat 530 um from the clk_core pin, where placement had pulled it.
The hooks now place the mux at the pin, put one root buffer beside each gate,
and build each region's tree by recursive bisection of its sinks into leaves
of equal size, with levels of clkbuf_16 above them (``clock_regions.tcl``).
clk_dmd and hclk keep the tree builder.

The table gives clk_core insertion at ss over all 7,687 flop and SRAM clock
pins after the regional balance, and the trunk arrivals at the gates.

=====  ==========================================  ===========  ==============  =====
Trial  Trees                                       Trunk (ns)   Insertion (ns)  Skew
=====  ==========================================  ===========  ==============  =====
r06    tree builder, clkbuf_4 to 16 (r03 place)    1.77-2.26    6.06-6.96       0.89
t3     tree builder, clkbuf_16 only, 30 per leaf   2.26-2.56    7.77-9.36       1.59
t1     own, 24 per leaf, fanout 12, no root        2.26-2.56    8.34-9.40       1.06
t4     t1 with root buffer, mux at pin             1.81-2.06    5.44-6.40       0.96
t6     own, 20 per leaf, fanout 8                  1.81-2.06    5.46-6.21       0.75
t8     own, 32 per leaf, fanout 13                 1.81-2.06    5.52-6.48       0.96
t9     t8 with a one-stage trunk                   1.26-1.65    5.21-6.17       0.96
=====  ==========================================  ===========  ==============  =====

Before the balance, t9's regions reached 3.29-4.01 ns (intake and output,
two buffer levels under the root) and 5.40-5.95 ns (readout and combine,
three levels). Every clkbuf_16 level costs 0.45 ns at ss unloaded, and 0.8 to
1.0 ns where it drives a millimetre or more of wire, which the two large
regions need, since their sinks span most of the die. The balance then
delays the small regions to the large ones. The combine region spreads by
0.96 ns, most of it in one leaf whose sinks lie in four IR banks.

A leaf balance step was added after these trials. On the timing-driven
placement of the current flow (variant ``base``) it put 368 delay cells in
front of the 233 leaves that arrived more than 0.1 ns before their region's
latest, and the regional balance then brought clk_core to 5.90-6.35 ns with
a skew of 0.445 ns at ss (placement parasitics, before timing repair). The
delay cells measured at ss on the first early leaf were 0.95 ns
(``clkdlybuf4s50_2``), 0.52, 0.39 and 0.21 ns (``clkbuf_2``).

The flow now uses t9's settings (one trunk stage per 3,400 um, 32 sinks a
leaf, fanout 13). None of the trials meets the specification's 3.5 ns
insertion at ss; the best is 6.17 ns. With the leaf balance the skew meets
the 0.6 ns limit before repair and routing. Not tried yet: leaves that weigh SRAM clock pins, a spine that
brings the trunk into the two large regions, and timing repair or routing of
any trial.
