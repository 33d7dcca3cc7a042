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
