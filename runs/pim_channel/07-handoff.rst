Hand-off read-back
==================

Our SDCs place the port budgets with the sign-off helper, which picks, in the
timing session itself, the register whose clock arrival is nearest the mean
over all registers of the clock (macros and clock gates left out) and makes it
the delays' reference pin. An integrator's timer has no such helper, so
``make handoff`` now writes each mode's SDC once per corner, with that
register's arrival in the numbers. The register differs by corner (at the top,
``u_readout.west_data[163]`` at SS and ``u_broadcast_east.bc_wr_data[42]`` at
FF), which is why one file per corner is needed.

The timer takes the reference register's late arrival for a ``-max`` delay
and its early one for ``-min``, on outputs as well as inputs. A first version
that gave an output the early arrival for setup missed the sign-off slack of
``scan_out[5]`` by 61.8 ps, the reference register's late-to-early spread, and
the worst setup slack by 14.7 ps. With the rule above, the top's figures agree
to the last digit::

    pim_channel func SS setup: sign-off 52.184 ps, stand-alone 52.184 ps, gap +0.000 ps
    pim_channel func FF hold: sign-off 10.203 ps, stand-alone 10.203 ps, gap +0.000 ps

The stock ASAP7 sequential views were a second trap. OpenSTA drops the ICG
clock arc whose ``when`` condition it cannot show true, and with the stock
files the lanes' gated registers had no clock at all in scan shift. The
sign-off timer reads these cells without the condition, so our timing
sessions now read copies in ``build/kit/liberty`` that have none. An
integrator who reads the kit's own files will see the same loss in the shift
mode.

``make handoff-check`` also links a netlist with two copies of
``pim_channel`` against its LEF and slow Liberty in OpenROAD. The 4,719
signal pins of LEF, Liberty and netlist agree, and the 4,646 south-edge pins
run west to east in the strip order of the plan (section *Pins*): pairs 0 to
3, the bus and command port from 356.352 to 409.080 um, then pairs 4 to 7.

Results
-------

A first version was developed on hand-assembled copies of the earlier
layouts, and agreed with their sign-off runs to the last digit. The figures
below come from the clean checkout of the ``make signoff`` run at commit
``52d1309``, brought to commit ``56c62f2`` (changes to checks and documents
only, no layout input), where ``make handoff`` collected 18 files and wrote
the stand-alone SDCs, and ``make handoff-check`` passed::

    two-copy netlist links against the LEF and Liberty
    handoff-check: PASS

.. list-table:: Worst slack, sign-off run against stand-alone SDC (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup, sign-off
     - Setup, stand-alone
     - Hold, sign-off
     - Hold, stand-alone
   * - pim_channel func SS
     - 97.731
     - 97.731
     - 31.491
     - 31.491
   * - pim_channel func FF
     - 266.459
     - 266.459
     - 10.527
     - 10.527
   * - pim_channel shift SS
     - 151.652
     - 151.652
     - 31.491
     - 31.491
   * - pim_channel shift FF
     - 558.742
     - 558.742
     - 10.527
     - 10.527
   * - pim_bank_pair func SS
     - 90.422
     - 90.422
     - 40.892
     - 40.892
   * - pim_bank_pair func FF
     - 218.340
     - 218.340
     - 14.518
     - 14.518
   * - pim_bank_pair shift SS
     - 4609.510
     - 4609.510
     - 40.892
     - 40.892
   * - pim_bank_pair shift FF
     - 4776.950
     - 4776.949
     - 14.518
     - 14.518

Every gap is within 0.001 ps. The read-back also gives the worst slack of
each port group and the worst slew on each level's clock network, which the
README's targets table quotes (48.1 ps at SS in the partition and 55.6 ps at
the top, in both modes).

The check was seen to fail on bad inputs: with one bank read budget raised by
2.2 ps it reported ``gap -2.201 ps`` at func SS, and with ``bank_rd_data[0]``
and ``bank_rd_data[1792]`` swapped in the LEF it reported pairs 0 and 6 out of
order. Both were run by hand on the development copies, and no test keeps
them.

Open
----

- Pin names are compared with the slow Liberty only, and the south-edge order
  is checked by group (the partitions' pins, then the bus and command block),
  not bit by bit within a group.
- ``make handoff-check`` fails where the sign-off run judged another layout,
  other partition views or other constraints than the hand-off holds.
