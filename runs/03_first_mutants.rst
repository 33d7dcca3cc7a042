First mutant run
================

``signoff run signoff/mussel_core.toml --only mutants`` on the RTL of commit
e614fe4 and the bench as it then stood took 227 s. Both bars passed (at least
26 of 30 mutants over all modules, at least 14 of 20 in control logic), with
five survivors::

  survivor 14 (all): rtl/core/mussel_drain.sv:40: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_drain.hold
  survivor 17 (all): rtl/core/mussel_iteration_control.sv:173: 'flip_energy(4'(index)) < iteration_threshold' stuck at 0, in the logic of u_control.flip_below
  survivor 98 (control): rtl/core/mussel_core.sv:139: u_loader.buffer_busy[0] inverted
  survivor 102 (control): rtl/core/mussel_iteration_control.sv:54: '~finished' stuck at 1 in 'active & ~finished', in the logic of u_control.decoding
  survivor 105 (control): rtl/core/mussel_core.sv:106: the value after 'if (!reset_n) begin' stuck at 1, in the logic of ret_copy_q

Each survivor gets a better test; the record of the next mutant run gives the
outcome.

Second and third runs
---------------------

With the bench of commit 28cfa8d, the same check
(the CI run of a clean checkout) gave three survivors at each level::

  survivor 17 (all): rtl/core/mussel_iteration_control.sv:173: 'flip_energy(4'(index)) < iteration_threshold' stuck at 0, in the logic of u_control.flip_below
  survivor 102 (control): rtl/core/mussel_iteration_control.sv:54: '~finished' stuck at 1 in 'active & ~finished', in the logic of u_control.decoding
  survivor 105 (control): rtl/core/mussel_core.sv:106: the value after 'if (!reset_n) begin' stuck at 1, in the logic of ret_copy_q
  survivor 12 (all): rtl/core/mussel_iteration_control.sv:128: bit 1 of the value after 'if (!rst_n) begin' inverted, in the logic of u_core1.u_control.checked_iteration
  survivor 15 (all): rtl/top/mussel_drain_control.sv:161: u_drain_control.needs_buffer[1] stuck at 1 in '~needs_buffer[core]', in the logic of u_drain_control.candidate
  survivor 20 (all): rtl/common/mussel_reset_sync.sv:10: u_link_reset_sync.meta stuck at 1

Two better tests followed. Survivor 17 is the flip-table bit for an energy of
+4, which acts only when a threshold is +5 or more: the new case set
``extreme`` decodes the ``fail`` frames at limit 15 with a schedule under which
every one of the 32 table entries, forced either way, changes at least 22
flips, and the ``fail`` run checks it on ``dec_`` and ``fb_``. Survivor 15
makes a core wait for an empty fallback buffer without need: the
``fallback_order`` run now holds ``fb_ready`` low while a failed frame sits in
the buffer and requires nine younger one-iteration frames to leave ``dec_``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``mussel_core``
     - all
     - 29 of 30
     - 30 of 30
   * - ``mussel_core``
     - control
     - 18 of 20
     - 18 of 20 (102 and 105 left)
   * - ``mussel_top``
     - all
     - 27 of 30
     - 28 of 30 (12 and 20 left)
   * - ``mussel_top``
     - control
     - 20 of 20
     - 20 of 20

The four left are weaknesses of the bench's reach rather than of a test, each
argued in ``tb/README.rst`` (section Limits) and not proved: 12 inverts a bit
that is loaded and corrected before it is read; 102 adds clock pulses to the
loop pipeline while its valid flags are low; 105 makes the core copy its
channel buffer after every drain, which the top ignores and which delays the
buffer's release by 288 cycles without lowering the throughput at the ports;
20 releases the handshake's reset one ``hclk`` edge early, inside the
tolerance the specification gives the handshake.
