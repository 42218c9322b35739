Release 1.1: make signoff of all four configurations from a clean checkout
==========================================================================

``make signoff`` ran on a fresh clone of commit ``8490a78`` with eight
threads. It rebuilt both levels of 1.0 from synthesis to GDS, then the ECO of
release 1.1 on those layouts, ran the sign-off command on the four
configurations one at a time, and ran the project's checks on both sets of
layouts, in 74 minutes::

    final-pim_bank_pair      pass
    signoff-views-pim_bank_pair pass
    final-pim_channel        pass
    eco-pim_bank_pair        pass
    eco-signoff-views-pim_bank_pair pass
    eco-pim_channel          pass
    signoff-pim_bank_pair    PASS
    signoff-pim_channel      PASS
    signoff-pim_bank_pair_relu PASS
    signoff-pim_channel_relu FAIL
    check-floorplan          pass
    check-scan               pass
    check-xprop              pass
    flat-timing              pass
    eco-checks               pass
    make signoff: FAIL, not signed off

The only failure is the top's ECO goal on rerouted nets::

    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 310 (at most 116)
    SIGNOFF FAIL pim_channel-relu (not signed off): 31 passed; failed: goals

That commit came before the miss was listed in ``signoff/pending`` (record
13), so the run reads FAIL where a later checkout reads it as open. The
rebuilt layouts of both releases are byte for byte those of the working
build that records 10 (partition) and 13 judged, and every figure of the
four runs equals theirs: 1.0 setup +90.4 ps and +97.2 ps, hold +14.5 ps and
+10.5 ps; 1.1 setup +47.5 ps and +97.5 ps, hold +14.5 ps and +10.5 ps. The
ECO's flat timing read the same as in record 13 (SS setup +41.8 ps, FF hold
+6.4 ps).

Release runs and hand-off
-------------------------

In the same clone, brought forward to ``ee36b3b``, which adds the pending
row and changes only documents and records:

- ``signoff run signoff/pim_bank_pair_relu.toml --release`` passed::

      PASS  record       15 of 15 items passed
      SIGNOFF PASS pim_bank_pair-relu: 30 passed; not applicable: antenna,
          rebuilt, levels, faults

- The whole run of ``pim_channel-relu``, with the miss in
  ``signoff/pending``, reads it as open and passes everything else::

      OPEN  goals        6 of 7 items passed
      PASS  record       16 of 16 items passed
      SIGNOFF OPEN pim_channel-relu (not signed off): 31 passed; open: goals

  Its release run was not made: a release run allows nothing open.
- ``make eco-handoff`` wrote the 1.1 set (32 files and the manifest), and
  ``make eco-handoff-check`` passed: the read-back, the five spoiled copies
  and the views against flat timing (partition -7.4 to -1.1 ps, top -5.9 to
  -0.5 ps, partitions inside the top -10.4 to -3.9 ps).

After the top's ECO changed
---------------------------

The top's ECO then placed its new cells on sites clear of start wires, held
the other nets' wires while routing and broke the new legs at 120 um (top run
record 13). In the same clone, brought forward to ``55a5753``, ``make
signoff SIGNOFF_CONFIGS="pim_bank_pair_relu pim_channel_relu"`` rebuilt the
changed stages (the partition's ECO again byte for byte, the top's anew) and
gave::

    signoff-pim_bank_pair_relu PASS
    signoff-pim_channel_relu FAIL
    check-floorplan check-scan check-xprop flat-timing eco-checks: pass

``pim_channel-relu`` fails only two of its own goals by a few (224 cells
against 220, 117 nets against 116), which ``signoff/pending`` now lists; the
release runs of 1.1 were not made again after that.
