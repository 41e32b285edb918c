================================================
B7: make signoff on the reworked RTL and the ECO
================================================

B7 ran ``make signoff`` at 8 threads in a clean clone. The flow stages
were built at commit 34e9758, which holds the RTL changes of the design
review's F2 and the crossing's synchronizer wrapper; the clone then took
commit babee82, which adds the ECO stage and changes no input of the
earlier stages, so make went on from the routed database. The ECO stage
found nothing to repair::

   srch eco before: slow setup 0.267 ns, hold 0.243 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco before: fast setup 3.201 ns, hold 0.037 ns, 0 slew, 0 capacitance, 0 fanout
   srch eco: 0 nets to route again

Sign-off then ran every check on both levels, the decks included::

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.26673, recorded as 0.44654 (within 0.17)
   SIGNOFF FAIL srch (not signed off): 27 passed; failed: record; open: sdc

Every check of the SG13G2 level passed but two. ``record`` failed because
``runs/signoff.csv`` still held B5's setup slack, and ``sdc`` stayed open
on the missing ``hresetn`` budget of the locked limits. ``rtl`` passed for
the first time (8,202 registers and 2,210 macro inputs proved), DRC passed
in 1,172 s and LVS in 1,122 s. The reference level passed design, size and
bench, with gate-level simulation of its final netlist open on the tool
row.

.. list-table::
   :header-rows: 1

   * - Figure
     - B5
     - B7
   * - Synthesized cells
     - 51,391
     - 51,629
   * - Setup slack, slow (ns)
     - +0.447
     - +0.267
   * - Hold slack, fast (ns)
     - -0.030
     - +0.034
   * - Port skew (ns)
     - 0.506
     - 0.290
   * - Clock slew at typical (ps)
     - 169.4
     - 92.7
   * - Placed cell area (um2)
     - 1,083,170
     - 1,078,224
   * - Wire length (um)
     - 3,147,770
     - 3,111,149
   * - Power (mW)
     - 74.1
     - 72.9
   * - Static drop (%)
     - 0.116 (all pins fed)
     - 0.491 (straps fed at both ends)

The project's floorplan check then failed, in ``make signoff`` and in
``make ci`` alike::

   FAIL: macros u_array/u_energy/u_context_do/u_macro and u_report/u_result/u_macro come within one halo

The result SRAM stood 2.4 um east of the EV-DO context SRAM, inside the
20 um halo that the specification gives every macro. Commit 5f7b72b sets
the context SRAMs two halos apart instead of 60 um, which leaves 22.4 um,
and run B8 repeats the whole build from it.

A second run on the B7 build (``--only bench,size,placement,routing,slack,
exceptions,sdc,power,goals --record``) wrote B7's figures to
``runs/signoff.csv``, against which the next runs are compared.
