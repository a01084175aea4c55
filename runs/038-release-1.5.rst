038 Release 1.5
===============

From a clean checkout of ``35410ed`` with an empty HOME, ``make -j2 signoff
SIGNOFF_FLAGS=--release`` built all eleven levels of releases 1.0 to 1.5 to
GDS, signed each off under the release bars with the lock compared, and ran
every own check, the power of the gated, spared and derivative engines and
the hand-off views. It ended with exit 0 after 6,265 s (104.4 minutes)::

  SIGNOFF PASS acq_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_part-133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-133: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_part-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-eco: 33 passed; not applicable: rebuilt
  SIGNOFF PASS acq_part-sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-row: 32 passed; not applicable: frozen, rebuilt
  SIGNOFF PASS acq_top-sp: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS acq_top-mo: 33 passed; not applicable: rebuilt

Each level's record check passed, so the ten earlier levels rebuilt as
released, although the top's macro and pin files now give way to a
derivative's own. The spared partition, built again from the committed files
in the clean checkout, matched release 1.4's view digests in the derivative's
reuse check (40 items). The derivative's own checks each rejected their
planted faults and passed on the layout, and ``make power-row`` gave the
figures of run 037 to the last digit (window engine 102.565 mW, block
9,200.2 nJ, idle 3.671 mW).

Two earlier attempts were stopped and are not counted: one at ``c103ea9``,
whose power run would have failed on the idle bench's revision 1 IDCODE
(fixed in ``1518e44``), and one at ``35410ed`` in a checkout placed where
sign-off's lock comparison could not find the locked files, so that its lock
items came out not applicable instead of compared.
