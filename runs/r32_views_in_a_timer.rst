r32: the timing views in a chip timer
=====================================

Run: ``make views-sta`` and ``make views-sta-broken`` (flow/views_sta.mk,
flow/views_sta.tcl, flow/views_sta.py) on the final database of run r24,
which run r27 rebuilt byte for byte, with its port timing reports of
``make port-slacks``. The four Liberty views were first those of run r27,
then the views that ``make views`` wrote again with the corrected arc writer
below. ``make views-compare`` and ``make views-tables``' script ran on the
corrected views too. OpenSTA 3.1.0 (``sta``), one corner a session.

The check
---------

Each corner's views are read as the cell of a one-instance wrapper: the max
view with ``-max`` and the min view with ``-min``, a BUFx4_ASAP7_75t_R on
every input (the clock ports too), 5 fF on every output, the budgets of the
specification as input and output delays from a neighbour clock at the
clock pin plus the mean insertion delay of the integration notes, and the
constraints' uncertainties. The 5% derate applies to the driving cells and
wires and not to the model, whose arcs already carry the block's derates.
Every port arc's wrapper slack is set beside the block's own slack for the
same port, edge, check and clocks.

The difference between the two has three parts. Two of them are measured
on both sides for every arc:

- the clock pins: the chip timer counts the early-to-late spread of the
  clock port's BUFx4 again, and drives only the model pin's lumped
  capacitance. Pessimistic on input setup and hold, 4.3 ps on ``clk`` and
  1.2 ps on ``ctl_clk`` at SS (1.9 and 0.5 ps at FF). On the ``ctl_clk``
  scan chain it runs from -15.1 to +13.9 ps, the different skew of the two
  clock pins in the two timers;
- the data driving cell: the model's input pin is a lumped capacitance, so
  the delay of the port wire inside the block is in neither the arc nor the
  chip's driver delay. Setup optimistic and hold pessimistic, up to
  13.1 ps at SS and 13.9 ps at FF on the AXI4-Lite inputs
  (``s_axil_rready``), within 1.6 ps elsewhere.

What is left, the residual, belongs to the views. An arc fails when its
residual is above 0.01 ps on the optimistic side, when it is timed on one
side only, or when the session warns or a line does not parse.

Two errors in the arc writer
----------------------------

On release 1.1's views the check failed. Two assumptions of
``flow/view_arcs.py`` did not hold in a timer:

- Clock-to-output tables were matched at 5 fF, but every timer indexes them
  by the net's total capacitance, which holds the output pin's own
  capacitance (0.16 to 28.4 fF). Output hold from the min views was
  optimistic at 916 of 918 output arcs, by up to 91.5 ps at SS and 37.8 ps at
  FF (``m_axi_araddr[12]``). The tables are now matched at 5 fF plus the
  pin's capacitance.
- The arcs between the two clocks (``scan_in[23]`` and ``scan_out[23]``)
  counted the other clock from the wrong pin, which put the 43.0 ps (SS) and
  25.3 ps (FF) between the two clock ports' driving cells into them.
  ``scan_in[23]`` hold and ``scan_out[23]`` setup were optimistic by about
  that much. Each clock now counts from its own pin.

``make views-compare`` passed on the old views, since it reads them with
the writer's own assumptions. It passes on the corrected ones too, and
``flow/views_tables.py`` got the same two corrections.

Results on the corrected views
------------------------------

From ``build/krh/reports/views_sta_*.txt``::

    krh_ss.lib      input setup: 1404 arcs of 702 ports; difference -4.230 to +11.886; optimistic at 68 arcs;
                    residual -0.003 to +0.002                                                        PASS
    krh_ss_min.lib  input hold: difference -14.914 to -0.980; output hold: -0.001 to +13.889;
                    residual -0.003 to +0.002                                                        PASS
    krh_ff.lib      input setup: difference -1.815 to +13.368; optimistic at 72 arcs;
                    residual -0.002 to +0.003                                                        PASS
    krh_ff_min.lib  input hold: difference -13.106 to -0.479; output hold: +0.000 to +12.606;
                    residual -0.002 to +0.002                                                        PASS

Every arc that reads optimistic before the measured parts are taken out is
an AXI4-Lite input's setup (the port wire) or the ``ctl_clk`` chain (the
clock pins). The 19 ports with no timed path match on both sides, and the
reset ports are bounded by ``set_max_delay`` on both and not compared.
``make views-sta-broken`` lowers one setup arc of ``match_in_valid`` by 5 ps
in a copy of the SS max view and lengthens one clock-to-output of
``match_out_valid`` by 1 ps in a copy of the FF min view. The check failed
on each at that port alone, by 5.000 and 1.001 ps.

Each target ran in about 9 seconds.

Open
----

- The views' input arcs lack the port wire's delay, so a chip timer reads
  AXI4-Lite input setup up to 13.9 ps optimistic (the block's slack there is
  260 ps at SS). The check measures this part and does not judge it.
- Block sign-off put ``clk`` 43.0 ps (SS) and 25.3 ps (FF) after
  ``ctl_clk`` at the pins. If the chip aligns the two edges at the pins,
  ``scan_in[23]`` has -15.8 ps (SS) and -3.2 ps (FF) of hold, and the
  register paths between the domains lose the same in hold or setup, of
  which the 20 ps allowance covers part. Computed from the views and the
  port timing, not timed (integration notes, *Alignment of the two clocks*).
- Not judged: input pin capacitances, output transition tables, the clock
  tree arcs, the four reset arcs and shift mode.
- Release 1.1's views carry both errors of the writer. Release 1.2 writes
  them again.
