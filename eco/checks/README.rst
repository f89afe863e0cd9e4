===========================
Bad cases of the ECO checks
===========================

1 Cases
=======

The checks of ECO 1 (``make checks-eco1``) read the ECO's database
with the same scripts as release 1.0, so the bad cases of release 1.0
cover them. Two parts are new: the count of spare groups that the ECO
used, and the chains that observe the changed logic. ``make
check-bad-inputs-eco1`` runs each on the case listed below and fails
when the check passes or fails for another reason.

==============================  ==========================  ==================================================
File                            Check                       Expected failure
==============================  ==========================  ==================================================
``spares_used_group.def``       ``check_spares.py --eco``   the one group near a flip-flop has every gate and
                                                            its flip-flop in use, so that flip-flop and the
                                                            used spare flip-flop lie 351 um from the only
                                                            group with unused cells
``changes_unknown.txt``         ``scan_shift_sim.py``       the change list names an instance that the ECO's
                                (``--changes``)             netlist does not hold
==============================  ==========================  ==================================================

The change list case reads the ECO's final netlist and the partition's
from their sign-off runs, so it needs those runs first. It fails before
any simulation.
