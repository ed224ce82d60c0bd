Flow timing against sign-off timing at the top
==============================================

In run ``top_signoff`` the flow's routed timing of the top gave +74.2 ps of
setup at SS where the sign-off gave +120.6 ps, and nobody had compared the
paths. We compared them on the layouts of run ``closure_signoff``: the flow's
report (``make top-final-timing``, the top with the flow's own extraction and
the port's SS view) and the sign-off's ``timing/full/SS/setup.rpt`` of the same
database.

.. list-table:: Setup at SS, full mode (ps)
   :header-rows: 1

   * - Path
     - Flow
     - Sign-off
   * - worst of the design
     - +52.5, ``u_port0`` to ``scan_out[0]``
     - +67.2, ``lane48_data[6]`` to ``u_port5``
   * - ``lane48_data[6]`` to ``u_port5``
     - +67.1
     - +67.2
   * - ``lane32_data[6]`` to ``u_port3``
     - +67.4
     - +67.5

On the same path the two agree to 0.1 ps. The flow's worst path is a scan
output, whose budget counts from a reference register that ``at_mean_arrival``
chooses in each session from the arrivals it sees. The flow's session sees its
own extraction, which has about 12% more wire capacitance than the sign-off's
(run ``flat_timing``), and the sign-off counted ``scan_out[0]`` from
``u_read_scheduler/gen_sequencer[5].read_register[31]``. The sign-off's
report lists no scan output among its worst paths, so it gives that path more
than +67.2 ps. The flow's report is the harsher of the two on the worst path,
by at least 14.7 ps, and on the paths that both reports list it is not kinder, so we made no
change to it.

We could not compare the paths of run ``top_signoff`` itself, because its
layout was rebuilt since. The difference of 46 ps there is of the same sign.
