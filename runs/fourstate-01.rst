fourstate-01: every bench run to its end in four states
=======================================================

Run probe-02 found that the reads run stalls in four-state simulation of the
frozen RTL. All twelve bench runs of the frozen RTL (``1bcdd76``, the
released 1.0 design) ran in the simulator's four-state mode, each to its own
end with no cycle limit, and every failure was traced back to the register
whose unknown start causes it. The runs use the project's file list (design files,
memory models, bench), seed 1 and the 943 ps core clock.

Frozen RTL
----------

Every run fails on its watchdog, for one cause. The check that now runs the
twelve runs (``tools/fourstate_bench.sh design.json OUT``) fails on the frozen
RTL as it must::

  FAIL  +test=workload  (0 s, exit 0) BENCH FAIL watchdog: workload still running after 120000 core cycles (1 errors)
  FAIL  +test=comb2  (0 s, exit 0) BENCH FAIL watchdog: comb2 still running after 150000 core cycles (1 errors)
  ...
  FAIL  +test=framing  (0 s, exit 0) BENCH FAIL watchdog: framing still running after 180000 core cycles (1 errors)
  fourstate bench: FAIL (12 of 12 runs of design.json, see build/fourstate_frozen)

Note that the simulator exits 0 in every one of these runs, because the bench
reports through its own messages. The check therefore reads the BENCH line and
the ERROR lines, not the exit code.

==================  =====================  ==============================
Run                 Watchdog at (cycles)   Sequencer stuck from (cycle)
==================  =====================  ==============================
workload            120,000                15,568
comb2               150,000                12,340
short               120,000                12,080
reads               150,000                11,655
backpressure        80,000                 11,827
regs                240,000                64,857
regs, 700 ps        240,000                17,970
reset_core          100,000                11,655
reset_reg           100,000                11,655
reset_both          200,000                11,655
slots               120,000                12,506
framing             180,000                11,825
==================  =====================  ==============================

In each run the stall comes at the first group start. ``busy_set_u0`` in the
input sequencer has no reset and is written only when a group's last
transform ends. The result sender adds ``{116'd0, run} << busy_set_u0`` to its
busy mask on every cycle, so from the first edge after reset the whole mask is
unknown, although ``run`` is zero. When the configuration scan of the first
group loads ``user_mask``, ``busy_hit`` turns unknown, the scan waits in
SCAN_WAIT on ``if (!busy_hit)`` for good, and no group can end to overwrite
``busy_set_u0``. In the reads run::

  0 ns          u_input.busy_set_u0   x (no reset)
  9.902 ns      busy_mask             x from the first edge after reset
  10990.194 ns  u_input.busy_hit      x once user_mask holds the group's users
  10991.137 ns  u_input.scan_state    SCAN_WAIT, never left

No other register stops a run. ``busy_set_count``, the other register loaded
in the same block, enters only through ``busy_set && k < busy_set_count`` and
needs no reset.

Unknowns at the ports
---------------------

The control outputs (``s_axis_tready``, ``chan_req_ready``, ``chan_rsp_valid``,
``res_valid``, ``reg_ack``) are never unknown outside reset, in any run, on the
frozen or the patched RTL. Three data ports are, and the interface allows
each case.

==================  =====================================  =======================
Port                Unknown                                Source
==================  =====================================  =======================
``res_data``        from reset until the first result,     output flop, no reset
                    ``res_valid`` low                      (all runs)
``chan_rsp_data``   from reset until the first read        output flop, no reset
                                                           (all runs)
``chan_rsp_data``   with ``chan_rsp_valid`` high, on       channel-store words
                    reads of entries never written         never written (8 runs)
``reg_rdata``       from reset until the first access,     output flop, no reset
                    ``reg_ack`` low                        (all runs)
``reg_rdata``       with ``reg_ack`` high, reads of        configuration words
                    0x17e and 0x17f (reset_reg, patched    never written
                    RTL only; the frozen run stalls
                    before them)
==================  =====================================  =======================

The fix
-------

The patch ``eco/0001-reset-busy-set-u0.patch`` moves ``busy_set_u0`` into a
block of its own with a synchronous reset to 0 on the core reset, in the form
the sequencer uses for its other reset registers. It changes nothing else. All
twelve runs then pass in four states (``make fourstate-eco``), each in about a
second::

  PASS  +test=workload  (1 s)
  ...
  PASS  +test=framing  (1 s)
  fourstate bench: PASS (12 runs of build/eco1/design.json to their end)

The workload run of the patched RTL still gives ``FIGURE symbol_cycles 33433``
and the reads run ``FIGURE read_latency_max 4``.

Final netlists with the kit's cell models
-----------------------------------------

The same check ran the final netlist of the ECO layout and, for comparison,
the final 1.0 netlist, with the kit's RVT cell models (the LVT and SLVT cells
renamed to their RVT twins), memory models and no delays. The kit's flops are
primitives with no start value, so both netlists start unknown. Both pass all
twelve runs (7 to 16 s a run). In gates, a shift by an unknown amount is a tree
of multiplexers whose inputs are all zero while ``run`` is zero, so each one
gives 0 whatever its select, and the busy mask stays known. The four-state stall
is therefore a property of the RTL's shift operator in simulation, and the
1.0 hardware does not stall, which sign-off's two-state runs from all-ones and
random start states had shown already. The gate-level run does not tell the
two releases apart, so it is no test of the fix itself. The RTL run is.

Registers without reset that the runs do not reach
--------------------------------------------------

Every register without reset in the RTL (about 9,900 flop bits, listed with
Yosys to make sure none was missed) was read for whether its unknown start can
reach a control decision or a port. Only ``busy_set_u0`` does under legal
traffic. These unknowns remain, and none is fixed, each for the reason given.

================================================  ===============================================
Case                                              Reason it stays
================================================  ===============================================
A group start on configuration words that were    The specification forbids it. The scan state
never written, or whose high half was written     machine would go unknown and the sequencer
before any low half after power-up                would stall. A reset of the CONFIG holding
                                                  register would not make an unwritten macro
                                                  word meaningful.
A short-sequence group on a ROW register that     The specification has software load the rows
was never written                                 first. The results would be unknown, with no
                                                  stall.
Traffic before the sine table is loaded           The specification calls the results undefined.
                                                  The results would be unknown, with no stall.
Port data while its valid is low (``res_data``,   Allowed by the interface. A reset would cost
``chan_rsp_data``, ``reg_rdata``)                 352 more reset flops.
``scan_en`` unknown in functional simulation      Every clock gate would pass an unknown clock.
                                                  The SoC must drive it 0, as the interface
                                                  says.
================================================  ===============================================

Not run: other seeds and clock ratios in four states, and the four-state runs
with delays.
