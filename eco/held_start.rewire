# Rewires of release 1.4's routed top, made before the patch search of the
# functional ECO (scripts/eco_patch.py find --rewires). Net and cell names are
# those of release 1.4's routed netlist. Every line is proved with the rest of
# the patch: the patched netlist must equal the synthesized new RTL at every
# register, block input and output, for every value of the registers.
#
# Why these are given: the search takes its logic from the new netlist's own
# nets, and for desc_ready's next state it rebuilt the whole term behind the
# late engine-idle and decode signals on six spares (setup -245 ps). Here the
# base's gates keep every late signal, and each changed register takes one
# or two spares at the end of its cone: the old start term (a start write
# with the engine idle) stays in the busy-next gate, and the held start is
# added after it.

# The new register's inverted output: 1 while no start is held
let held_n = register u_regs.held_q$_SDFF_PP0_

# Power state ON, from the state register's outputs
let power_on = _07569_ * net2883 * net2884

# A start write in ON with no test running (the start gate _17101_ without
# its engine-idle input), a start (written or held), and a held start that
# the idle engine now takes
let write = _07572_ * _07298_ * _07571_
let start = write + !held_n * power_on
let held_run = net7055 * !held_n * power_on

# The test runs next (busy_q) also for a held start taken: the busy-next
# inverter's output _14974_ with held_run
rewire _24560_ A = !(_14974_ * !held_run)

# The walk (walk_enable) closes also for a held start taken: held_run joins
# the walk gate _24452_ at its reset and power-state input, off the late
# busy-next and engine-idle paths
rewire _24452_ B = _07623_ * !held_run

# desc_ready's next state is also closed by any start, written or held: the
# start joins the decode input of the gate _24745_ that feeds its last gate
rewire _24745_ C = _15087_ * !start

# The start pulse to the partitions: a start with the engine idle
rewire _24748_ B = net7055 * start

# Done and fail bits clear at a start that is accepted, taken or held: a
# start with no start held (start * held_n equals write * held_n)
let clear_n = !(net10741 + start * held_n)
rewire _17103_ B = clear_n
rewire _17106_ B = clear_n
rewire _17109_ B = clear_n
rewire _17112_ B = clear_n
rewire _24561_ C1 = clear_n

# The seen bits clear at a start taken: the clear gate _17102_ (reset or the
# start gate) that they keep takes held_run with the reset
rewire _17102_ A = net10741 + held_run

# The new register holds a start while the engine is busy: a start, not in
# reset, with the engine not idle. Given here rather than found, so that the
# start write is taken once, by the start term, and not again by the search's
# copy of the new netlist's logic (three spare inputs on the start write's x1
# inverter broke the slew limit at SS in the first record run).
rewire u_regs.held_q$_SDFF_PP0_ D = !net10741 * !net7055 * start
