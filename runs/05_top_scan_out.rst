Top placement missed setup at a scan output
===========================================

After ``repair_design`` the top's only setup miss was the end of a scan chain::

  Startpoint: gen_port[14].u_port/leaf_data[73]$_DFF_P_
  Endpoint: scan_out[2] (output port clocked by core_clk)
       1   44.1   25.1   41.0  374.3 v wire12860/Y (BUFx16f_ASAP7_75t_R)
                 408.2  135.1  509.3 v scan_out[2] (out)
                              -7.3   slack (VIOLATED)

The chains are cut from a serpentine over the placed flops, so chain 2 ended on an
ingress register of port 14, near the east end of the south band, while its
``scan_out`` pin is on the west edge. In ``func`` that flop's output is a functional net
as well, so the long wire to the pin was timed against the 470 ps output budget.

Each chain now runs in the direction that puts its last flop nearer its ``scan_out``
pin. Its first flop's scan input is not timed in ``func``, because ``SE`` is held at 0.

=========================  ============  ==============
Top at placement           Before        After
=========================  ============  ==============
Setup WNS, SS (ps)         -7.3          +8.2
Setup TNS, SS (ps)         -7.3          0
Worst path                 to scan_out   ingress to leaf
=========================  ============  ==============
