Run 019: the partition's rtl check and the widened rings
=======================================================

Run 017's sign-off failed ``rtl`` alone: 836 registers of the channel
estimator's ring (``u_dsp.u_chest.ring``) differed from the RTL or had no
partner, while ``equiv`` between the synthesised and the final netlist
passed. This run found the cause and ran the partition's whole sign-off
again on run 017's final database (build C), unchanged.

Cause
-----

The ring holds eight entries of 152 bits and is read only at entries 0
and 1. The flow's synthesised netlist (``1_synth.v``) has no register
``ring[2]`` to ``ring[7]``; it has ``ring[0][0]`` to ``ring[0][607]`` and
``ring[1][0]`` to ``ring[1][607]``, two words of four entries each. Yosys
infers the ring as a memory, and ``opt_mem_widen`` folds it. Yosys 0.69 on
the module alone (``read_slang``, ``synth -run coarse:fine``)::

    Widening base width of memory ring in module rake_chest by factor 4.

The names ``ring[0][k]`` and ``ring[1][k]`` then stand for other bits than
the RTL's, and the check pairs registers by name. The sign-off help's
answer for registers that synthesis moves is ``[[retimed]]``: the listed
RTL registers are not paired, and what they feed rests on the check's
random runs.

First run: the chest's ring listed
----------------------------------

``[[retimed]]`` with ``u_dsp.u_chest.ring`` and
``signoff run signoff/rake_part.toml -j 6 --record`` (5,248 s, beside the
top's sign-off run and the top's clock stage)::

    FAIL  rtl          5 of 6 items passed, 4773 s
        fail registers: 380 of 6332 registers' next states differ from the RTL: u_dsp.u_despreader.ring[1][0], ...
        note: 134 registers of the final netlist have no partner: u_dsp.u_despreader.ring[0][112], ...
    SIGNOFF FAIL rake_part (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The same run passed the 28 others, ``slack`` 42 of 42, ``electrical``,
``clocks``, ``lvs``, ``drc``, ``gatesim``, ``mutants`` and ``ir`` among
them, and rewrote the partition's rows of ``runs/signoff.csv`` with the
same figures as run 017.

With the chest's ring set aside, the despreader's ring (112 differ, 112
unmatched), the SIR estimator's ring (22 and 22), and the despreader's
``dpcch_base`` and ``dpdch_base`` (68 and 44 unmatched, fed from that ring)
remain. Yosys widens both rings by 4 as well::

    Widening base width of memory ring in module rake_despreader by factor 4.
    Widening base width of memory ring in module rake_sir by factor 4.

The configuration now lists all three rings (``signoff/rake_part.toml``,
REGROUPED REGISTERS), and the ``rake_part:rtl`` row has left
``signoff/pending``. The whole run of the next partition build (run 020)
is the test of this entry.

Not done
--------

* The registers of the three rings are compared by the random runs only,
  not proved. A keep on the arrays (no memory inference) would let the
  check pair them by name, but it changes the netlist and was not tried.
* Why run 010's ``rtl`` passed with the same rings was not found; the
  Yosys in use then was not recorded.
* The top's sign-off of run 018 ran at the same time as this run. Its
  ``lvs`` stopped on ``inside/rake_part`` ("give its gds and sign that off
  first"), since a whole run first empties ``build/signoff/rake_part``,
  where the top reads the partition's verdict. The top's run has to follow
  the partition's, and ``make signoff`` now waits for it.
