===========
Release 1.0
===========

Release 1.0 rests on the whole sign-off runs of ``make signoff`` at
commit 1f41928 (run record "Closure: both levels signed off"), which
gave ``SIGNOFF PASS`` at both levels with every project check passing.
With nothing open in ``signoff/pending`` under a sign-off key, the
release bars were run on the same build, each level with its own
output folder:

.. code-block:: text

   signoff run signoff/hpe_part.toml --release --out build/signoff_release/hpe_part -j 5
   SIGNOFF PASS hpe_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/hpe_top.toml --release --out build/signoff_release/hpe_top -j 7
   SIGNOFF PASS hpe_top: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs also compared their figures with ``runs/signoff.csv``
and passed ``record``. The mutants check counts only the main bench at
release, and passed at both levels.

``make handoff`` then built ``build/handoff`` from the same databases
and sign-off runs without rerunning the flow and ended with
``HANDOFF DONE``. Its manifest lists the top's filled GDS with the four
partitions merged, the partition's LEF and its slow, typical and fast
Liberty views, the netlists of the partition, the top and the whole
block, the SPEF of both levels at the three corners, each mode's SDC,
the spare maps, the drop results and map, and the outline reports, each
with its size and SHA-256. It names commit 1f41928 "with uncommitted
changes": the renewed ``runs/signoff.csv`` and the pictures, which that
build wrote and which were committed afterwards. So the manifest does not
tie the views to a commit. The manifest script now names the release and
the checkout's state with every uncommitted file, and a release build
(``HANDOFF_RELEASE=1``) refuses a checkout that is not clean; release
1.1's hand-off was built so (run record "ECO 1, metal only").

The commits between 1f41928 and the release commit change documents,
records, pictures, the picture rule's scratch folder and the drop map's
title. None of them is read by the flow or by sign-off, so the release
commit builds the same databases.
