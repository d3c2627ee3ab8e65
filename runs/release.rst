Release 1.0
===========

Release 1.0 is commit abe99ed. Its design, constraints and flow equal those of
commit f6e9f71, and it adds the figures that the release run recorded and the
pending rows that state the top's open items from it. Later commits change
documents and run records only.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of f6e9f71, with
an empty build folder and eight sign-off cores. It rebuilt both levels from the
RTL through synthesis, layout and the ECO stage to GDS, signed each off, and
ran the project's checks:

=======================================  ==================================================
step                                     result
=======================================  ==================================================
``tce_part`` sign-off (part-route-10)    SIGNOFF PASS, 28 checks passed
``tce_top`` sign-off (top-route-8)       SIGNOFF OPEN, 27 passed; ``ir`` and ``goals`` open
scan shift, partition and top            6 of 6 and 32 of 32 chains pass
bump sources against the grid            match
flat timing, every mode at SS and FF     pass (setup +1.4 ps at SS, hold +9.2 ps at FF)
clock report, region check               pass
isolation check                          pass, 1,584 clamps, none bypassed
flat drop analysis                       pass (VDD 1.35%, VDDX 2.10%, VSS 2.36%)
memory BIST, power-off, reset checks     pass
=======================================  ==================================================

Its recorded figures were committed as abe99ed. ``make handoff`` in the same
checkout then wrote the 42 hand-off files and their manifest from abe99ed with
no changed file.

The release bars
----------------

``signoff run --release`` then ran on both levels in the checkout of abe99ed,
on the same build, one level after the other:

- ``tce_part``: SIGNOFF PASS, 29 checks passed; ``record`` compared 17 of 17
  figures with the committed record.
- ``tce_top``: SIGNOFF FAIL, 28 checks passed; ``record`` compared 18 of 18
  figures; ``ir`` (VDDX 1.95% and VSS 1.76% at the partitions' centre nodes)
  and ``goals`` (die area 36,058 um2 against 34,100) fail, because the release
  bars admit no open item. Both stand in ``signoff/pending`` with their
  reasons.

So the partition is released, and the top is released with these two items
open and named.
