Release 1.4, development
========================

Release 1.4 mends two faults that the bench's runs ``rate_switch`` and
``ahb_errors`` found on release 1.3.1 (commit 3dde8c0 takes the bench with
those runs; on the RTL of 1.3.1 it passes 31 of 33 items).

Rate write without the soft reset
---------------------------------

The aligner kept its lock, frame phase and stub count when the rate mux
switched, so a locked lane went on cutting stubs from words taken on the new
clock (run ``rate_switch``, seed 2090979538)::

   ERROR: crossing 35 sector 0 port 5 slot 1: stub e10a8180 matches no stub sent for this bin

The port now clears its aligners in the lane cycle after the synchronized rate
select changes (commit 3b92a26). The select reaches the lanes at most one edge
after the mux's last edge on the old clock, or one later if a synchronizer
stage resolves late, and a stub with a word of the new clock can leave no
earlier than the third edge of the new clock. The run then passes::

   checkpoint at cycle 4938: 3334 stubs, 3001 in packets, 72 counted, 261 lost (allowed 200 to 261), 184 packets

hresetn and the register bridge
-------------------------------

hresetn put the bridge's hclk side in IDLE with its request low, whatever the
cclk side held, so a stale acknowledge ended the next access::

   ERROR: [6905.3 ns]  read of ORBIT_OFFSET after hresetn ends with OKAY (data 00000800) while cclk stands still

In commit 3b92a26 hresetn kept a raised request and sent the bridge to a drain
state only when one was raised. The bench passed, but the top's sign-off then
failed its register match: 384 registers' next states differed behind the
sorter's constant key bits (``u_sorter.first_key[*][2]``, ``input_key`` slot
bits). The same check passed on a rebuild of release 1.3.1, on the bridge with
hresetn lowering the request at once, and on a bridge whose state under
hresetn is always the drain state (7 of 7 items each, about 110 s). Commit
d00d045 takes that last form: under hresetn the state is the drain state, the
request falls only when the core is seen in reset, and the drain state lowers
it once it has been answered or at once when none is raised. The first access
after hresetn takes as many hclk cycles as before when no request is raised.
The bench passes 33 of 33 items on it.

Development layout
------------------

``make signoff`` on commit 3b92a26 (2026-12-22, 07:03 to 07:47, 8 threads)
built the port anew (20,217 cells at synthesis) with the rate mux ECO and the
top on it:

.. code-block:: text

   ssr_port_eco  SIGNOFF FAIL 28 passed; failed: record (excepted_endpoints 10901, recorded 10900)
                 setup +8.3 ps (lane4_data[1], full SS), hold +4.2 ps (scan_in[0], shift FF)
   dalkey_ssr    SIGNOFF FAIL 29 passed; failed: rtl (above), levels (the port's verdict)
   flat timing   full SS setup -2.5 ps, lane27_data[0] into port 3's lane 0 (and ports 4 to 7)

The port's sign-off was run again with ``--record`` (28 passed, record
written, commit 731d3ec). On the port alone the lane input ``lane0_data[0]``
had +12.9 ps of setup at SS; the top's buffer and wire take the rest. The
lane inputs' hold chains are sized for FF, where they had at least +52.9 ps.
The ECO of commit c4ccb59 puts the two buffers nearest the capture register
of each of the 72 chains on LVT of the same footprint (144 cells). On the
port's own extraction the lane inputs' worst setup at SS went to +35.0 ps and
their worst hold at FF to +41.9 ps. This layout has not been signed off, and
flat timing has not run on it.

Not done
--------

No sign-off has run on the bridge's final form with the lane-input ECO, no
release run has been made, and ``make handoff`` has not run with the new
constraint writer (commit 8b2f6f7) or its broken input ``make
handoff-latency-fails``.

The development build of commit 1d7f7cd, the hand-off on it and the release
run are in record ``release_1_4``.
