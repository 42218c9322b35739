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

Figures were taken on the layouts that the sign-off runs judged on 25
December: the top's current ``final.def``, and the partition's database that
the top's views were built against (its SPEF, netlist and views kept from the
earlier hand-off). The partition was rebuilt while this was done, so its
sign-off report was being rewritten, and its rows were compared by hand
with the figures of its earlier report.

.. list-table:: Worst slack, sign-off run against stand-alone SDC (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup, sign-off
     - Setup, stand-alone
     - Hold, sign-off
     - Hold, stand-alone
   * - pim_channel func SS
     - 52.184
     - 52.184
     - 31.928
     - 31.928
   * - pim_channel func FF
     - 243.759
     - 243.759
     - 10.203
     - 10.203
   * - pim_channel shift SS
     - 153.284
     - 153.284
     - 31.928
     - 31.928
   * - pim_channel shift FF
     - 555.824
     - 555.824
     - 10.203
     - 10.203
   * - pim_bank_pair func SS
     - 43.170
     - 43.170
     - 42.251
     - 42.251
   * - pim_bank_pair func FF
     - 223.655
     - 223.655
     - 14.351
     - 14.351
   * - pim_bank_pair shift SS
     - 4575.035
     - 4575.035
     - 42.251
     - 42.251
   * - pim_bank_pair shift FF
     - 4738.682
     - 4738.682
     - 14.351
     - 14.351

The check was seen to fail on bad inputs: with one bank read budget raised by
2.2 ps it reported ``gap -2.201 ps`` at func SS, and with ``bank_rd_data[0]``
and ``bank_rd_data[1792]`` swapped in the LEF it reported pairs 0 and 6 out of
order.

Open
----

- ``make handoff`` itself was not run, because it rebuilds both layouts. The
  collection and ``make handoff-sdc`` ran on a hand-off folder put together by
  hand from the same files, and the final run will be on the rebuilt layouts.
- The partition's rows did not pass through ``make handoff-check``, which
  fails while a level has no sign-off report.
- ``make handoff-check`` fails where the sign-off run judged another layout,
  other partition views or other constraints than the hand-off holds. After
  the partition's rebuild that holds for the top until the top is rebuilt and
  signed off again.
