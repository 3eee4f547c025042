Core reset against a clear that has reached the core (DR-38)
===========================================================

The unit testbench ``tests/unit/clear_window_tb.sv`` runs the whole tile at
689.6 ps and 10 ns on release 1.3's RTL (``make eco13-clear-window``, which
builds the patched copy first). It sets the ``core_reset`` flag with ``enable``
on, offers a beat without ``tlast``, sends a clear and places edge A of a core
reset 20 ``clk`` cycles before the clear's arrival in the core, then one cycle
later in each further case, up to 32 cycles after it (53 cases). The reset is
held for 24 cycles. After it, a closing beat waits at the input and a second
clear must open it. The ring reads STATUS in every slot that carries no write.

Each case is checked cycle by cycle against the interface (*rp_tile
interface*, Entering and leaving reset, The core_reset flag, Handshakes across
a reset, Timing between the domains):

* the core's flag: when the clear arrives at or before edge A, 0 from its
  arrival through edge A and 1 from edge A+1, otherwise never 0 until the
  second clear
* STATUS bit 0: each read equals a value that the flag held one to two ring
  cycles before the sampling edge, and every response is OK
* ``s_axis_tready``: low from edge A+1 to B+1, low with the flag set and no
  batch open, and high within six ``clk`` cycles of a clear's response unless
  a reset acts first
* ``m_axis``: ``tvalid`` low from A+1 to B, the reset marker at B+1, no other
  beat until one is taken after the reset, no row taken at or before A+1
  leaving after the reset, and every later row leaving once.

The clear's arrival is taken from ``rp_config``, since the interface gives no
exact cycle: a clear sampled at ring edge t arrives 11.4 to 12.1 ns after it,
three ``clk`` edges after the ring edge that raises the request.

Result on release 1.3
---------------------

``make eco13-clear-window`` in the working build, seed 1 (seeds 2 and 3 were
also run once and passed). The build takes about 11 s and the run about 1.3 s::

  A = arrival-1 (clear sampled at t, arrives t+11.89 ns, rst_n falls t+10.17 ns): flag low 0, STATUS read 0 0 times, input open 0, first beat waited: PASS
  A = arrival+0 (clear sampled at t, arrives t+11.86 ns, rst_n falls t+10.82 ns): flag low 1, STATUS read 0 0 times, input open 0, first beat waited: PASS
  A = arrival+1 (clear sampled at t, arrives t+11.82 ns, rst_n falls t+11.48 ns): flag low 2, STATUS read 0 0 times, input open 1, first beat taken and dropped: PASS
  A = arrival+21 (clear sampled at t, arrives t+11.81 ns, rst_n falls t+25.26 ns): flag low 22, STATUS read 0 1 times, input open 21, first beat taken and dropped: PASS
  clear_window_tb: 53 passed, 0 failed

DR-38's example, ``rst_n`` falling 25 ns after the clear is sampled, is case
+21: the input is open for 21 cycles. STATUS first reads 0 once the flag has
been low for 13 cycles or more. The same bench on release 1.1's RTL
(``rtl/``) also passes 53 of 53, because release 1.3's change leaves this
window as it was.

Altered copies
--------------

Each copy changes one line of release 1.3's RTL in a scratch folder, and the
run was pointed at it with ``RTL_DIR``. Every run ended ``clear_window_run:
FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Copy
     - Change
     - Cases passed, failed
     - First failing check
   * - reset_keeps_flag
     - ``rp_config``: the core reset no longer sets the flag
     - 1, 52
     - flag, STATUS, ``s_axis_tready``
   * - clear_late
     - ``rp_config``: the clear applies when its request falls
     - 0, 53
     - flag, STATUS, ``s_axis_tready`` not open after six cycles
   * - clear_beats_reset
     - ``rp_config``: a clear arriving at edge A+1 wins over the reset
     - 52, 1
     - flag, in case -1 alone
   * - ready_through_reset
     - ``rp_in_stage``: ``tready`` kept through the reset
     - 1, 52
     - ``s_axis_tready`` high between A+1 and B+1
   * - no_marker
     - ``rp_out_stage``: no reset marker
     - 0, 53
     - ``m_axis``, no marker at B+1
   * - batch_survives
     - ``rp_in_stage``: the open batch kept through the reset
     - 21, 33 (bring-up counted)
     - ``s_axis_tready``, in every case from +2 on

Not covered here: a ring reset, back-pressure on ``m_axis``, bucket placement
(the splitters hold random values, so only whether rows leave is checked),
``LANES`` other than 4, and a clear taken in the ring cycle after the reset
ends, which the tile testbench's clear sweep in ``handshake_resets`` covers.
