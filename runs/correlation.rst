Flow and sign-off timing correlation
====================================

On the layout of commit 784d4ec the flow's own post-route timing read setup
at -55.3 ps at SS, where sign-off read +25.5 ps. On the first layout the two
had read -17.1 and +52.5. With a gap of 70 to 80 ps the flow over-repaired,
and the hand-off SPEF and timing models, which come from the flow's
extraction, could not be trusted against sign-off.

Diagnosis
---------

The routed database of 784d4ec was timed in the layout tool, at SS with the
functional constraints, in four sessions that crossed two settings: the
tool's sign-off aim as the flow set it, or its preset for a sign-off by
tables alone, and the flow's own SPEF or sign-off's ``parasitics/SS.spef``.
The WNS of each:

==============================  ==============  ==================
Aim                             flow's SPEF     sign-off's SPEF
==============================  ==============  ==================
as the flow set it (default)    -41.5 ps        -28.4 ps
tables alone                    +23.0 ps        +25.5 ps
==============================  ==============  ==================

Sign-off read +25.5 ps on the same layout, so the aim carries almost the
whole gap. Its defaults foretell a sign-off with crosstalk: late data take
15% on top of the derates where clock gates stand, and coupling counts
twice. Sign-off times NLDM tables on one extraction with no crosstalk.
The hook that sets the aim is in ``tools/pnr_hooks.tcl``.

The rest is extraction. On the layout of the first new run the flow's
extraction gave 18% more capacitance than sign-off's on the 27,481 nets that
both SPEF files name alike (67.3 against 58.7 pF), with resistance within 2%.
Reach and context options of the extraction did not change that (17.2 to
17.9%), and the kit's uncut rules gave 19%. With the preset alone the flow
read its 100 worst setup endpoints 6.0 ps low on average, at most 11.4 ps,
which is about 1% of a late stage. The late-data share of the aim was set to
0.99 to match.

Fix
---

* The hook sets the aim for tables alone with late data at 0.99.
* Repair on extracted wires moved from ``flow/route.tcl`` into a stage of its
  own, ``flow/eco.tcl``, which reads the routed database, repairs, routes the
  changes, fills, checks and writes the final database. Every stage from the
  tree on repairs setup to a margin of 10 ps (``setup_margin``).
* ``flow/eco.tcl`` writes the 1,000 worst setup endpoints at SS and hold
  endpoints at FF, and ``make compare-slack`` holds them to sign-off's within
  10 ps, at the WNS and at sign-off's 100 worst endpoints.

Results
-------

The first new layout (``build/try1``, the aim for tables alone at a share of
1, setup margin 0) was timed by ``signoff run --only slack``. The same
database and SPEF were then timed again in the layout tool with the share at
0.99:

=====================================  ================  =================
Setup at SS, flow minus sign-off       share 1           share 0.99
=====================================  ================  =================
WNS                                    -7.3 ps           -1.0 ps
mean over the 100 worst endpoints      -6.0 ps           +0.1 ps
largest over the 100 worst endpoints   -11.4 ps          -5.3 ps
=====================================  ================  =================

Hold at FF agreed to +0.4 ps on average at share 1, with one of sign-off's
100 worst endpoints missing from the flow's list of 1,000.

The third new layout (``build/try3``, share 0.99, setup margin 10 ps) was
timed by ``signoff run --only slack,clocks,electrical``, and ``make
compare-slack`` read::

    setup: flow WNS 12.6 ps, sign-off WNS 13.7 ps, difference -1.1 ps (limit 10)
    setup: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +0.6 ps, largest -5.5 ps
    hold: flow WNS 10.0 ps, sign-off WNS 9.6 ps, difference +0.5 ps (limit 10)
    hold: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +0.4 ps, largest +1.4 ps

The release build (commit 520bac2) read the same way in its ``make
signoff``::

    setup: flow WNS 12.4 ps, sign-off WNS 14.6 ps, difference -2.2 ps (limit 10)
    setup: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +0.1 ps, largest -6.4 ps
    hold: flow WNS 10.0 ps, sign-off WNS 9.4 ps, difference +0.6 ps (limit 10)
    hold: 100 of sign-off's 100 worst endpoints, flow minus sign-off mean +0.3 ps, largest +1.6 ps

The aim also changed how much the flow repairs:

=================================  ==================  ==================
Figure                             784d4ec             new aim (try3)
=================================  ==================  ==================
flow's post-route setup at SS      -55.3 ps            +12.6 ps
sign-off setup at SS               +25.5 ps            +13.7 ps
SLVT share after placement         23.7%               15.6%
hold buffers in the netlist        29,027              11,651
cells of the routed netlist        139,431             114,775
=================================  ==================  ==================

The layout tool's extraction still reads more capacitance than sign-off's.
The share hides that on late data only, so hold and the hand-off SPEF keep
it.
