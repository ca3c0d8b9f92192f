.. ===========================================================================
.. v2_early_arcs.rst
.. Run V2: fast timing views with early clock-to-output arcs
.. ===========================================================================

=========================================================
Run V2: Fast Timing Views With Early Clock-to-Output Arcs
=========================================================

1 Setting
=========

After run V1 the partition's fast view still read hold from a partition
to the top 9.1 ps over flat timing (median, up to 20.1 ps), since
``write_timing_model`` writes one clock-to-output arc an output, from the
late path, and the level above uses that arc for hold as well (run V1,
section 5). The late path at FF lies about 9 ps after the early one
because the kit's Liberty gives the cells' input pins a capacitance range
(``rise_capacitance_range`` and ``fall_capacitance_range``), whose high
end OpenSTA takes for the late analysis and whose low end for the early
one; the 5% derates of the constraints come on top.

Run V2 wrote the partition's fast view twice from run C14's routed
partition, in sessions of their own: once as the flow does (late arcs),
and once from copies of the FF libraries in which every range ends at its
low value (``(a, b)`` written as ``(a, a)``), so that the model's late path
is the early one. The clock-to-output arcs (``rising_edge`` and
``falling_edge`` timing groups of every output) of the second model then
replaced those of the first. Both models carry the same arcs, pin for pin
and arc for arc; the check arcs of the inputs and every other group stay
those of the late model. C14's routed top was then timed at FF in func
mode, with the sign-off extraction of both levels, three times: on C14's
own fast view, on the spliced view, and flat with the partition's routed
netlist and parasitics under each ``u_pair`` instance, as in run V1.

The probe scripts of the run were scratch files and are not kept. The
change is in the flow as ``VIEWS_ARCS = early`` in
``flow/views/abstract.tcl`` and ``flow/views/early_outputs.py`` (commit
``2f9e420``), and the comparison as the own check ``make view-agreement``
(``scripts/view_agreement.tcl`` and ``scripts/view_agreement.py``), which
gives the figures of the run of record.

2 Results
=========

View less flat, worst hold and setup slack at each of the 896 partition
outputs with a load at the top, FF, func mode (ps; positive is slack the
view reads over flat):

=====================  ======  =================  ======  ======
View                   Median  5% to 95%          Min     Max
=====================  ======  =================  ======  ======
C14's, hold            +10.4   +8.5 to +12.0      +7.5    +20.7
spliced, hold          +2.1    +0.7 to +2.8       +0.2    +3.1
C14's, setup           -0.9    -5.9 to +7.6
spliced, setup         +8.3    +2.6 to +18.6
=====================  ======  =================  ======  ======

On the 716 outputs whose flat hold slack is under 50 ps, the worst flat
slack is +8.89 ps, through C14's view +19.08 ps and through the spliced
view +10.36 ps. The top's worst FF hold on the spliced view stays
+7.198 ps, as in C14's sign-off: that path is not launched in a
partition. At SS the top on C14's slow view, which the change leaves as
it is, read +46.27 ps of worst setup.

The slow and typical views and the LEF that the changed ``pair-views``
writes equal C14's byte for byte, and its late fast model equals C14's
fast view; only the fast view's clock-to-output arcs change.

3 Residue
=========

- The spliced fast view reads 8.3 ps more setup than flat from a
  partition at FF (median): its clock-to-output arcs are now early ones.
  Setup is judged at SS, on the slow view, which keeps its late arcs.
- Hold at SS from a partition keeps V1's residue (17.4 ps median): a
  slow view with early arcs would read setup at SS that much more than
  flat, and a Liberty view holds one arc an output.
- Inputs are unchanged: their check arcs are V1's (run V1, section 5).

4 Not checked
=============

- The top was not built again on the spliced view in this run; the first
  top built on it is the next run of ``make signoff``.
- Shift mode and the typical corner were not compared.
