# Formal proofs that surviving mutants do not change the outputs (make proof-survivors)

PROOFS := scripts/proofs
PROOF_PYTHON ?= $(or $(PYTHON_EXE),python3)
PROOF_OUT ?= build/proofs
# The base case runs from reset past the first search and flush.
PROOF_DEPTH ?= 12
PROOF_TIMEOUT ?= 900

# Gap scanner
SCANNER_MUTATION ?= $(PROOFS)/top_control_95.mutation
SCANNER_INPUTS := rst_n enable scan_grant scan_state_ready state_data scan_word_capture bitmap_rdata \
	restart_write restart_stream outside_change event_ready
SCANNER_OUTPUTS := scan_request scan_op scan_stream scan_word scan_head scan_clear event_valid event_stream \
	event_value event_count event_run event_head quiet

# Link input
LINK_RX_MUTATION ?= $(PROOFS)/link_partition_25.mutation
LINK_RX_DEPTH ?= 8
LINK_RX_INPUTS := rst_n enable awake link_tdata link_tvalid link_tlast restart_write restart_stream packet_accept \
	packet_entry queue_full payload_room end_room
LINK_RX_OUTPUTS := link_tready header_read header_stream header_waiting header_cancelled header_seq header_end \
	header_good packet_end packet_length_ok record_stream record_offset record_length payload_write payload_data \
	payload_end payload_abort count_header_error count_length_error busy

# Link registers
LINK_REGS_MUTATION ?= $(PROOFS)/link_partition_109.mutation
# The base case runs from reset past a whole restart and its answer.
LINK_REGS_DEPTH ?= 16
LINK_REGS_INPUTS := rst_n request_valid request_write request_addr request_wdata sweep_done bist_busy register_grant \
	register_state_ready state_data count_committed count_header_error count_duplicate count_beyond \
	count_length_error count_rejected count_found count_sent count_lost
LINK_REGS_OUTPUTS := request_taken rbus_rsp_valid rbus_rsp_data register_request register_op register_stream \
	register_word register_head register_highest retry_ticks busy

# Table arbiter
# Its mutants change outputs of the module, so this proof fails and stays
# out of proof-survivors. Mutant 104 is proved at the partition instead
# (check-proof-state-load and the three reader proofs below), and mutant 98
# breaks the arbiter's grant order (check-arbiter-order).
ARBITER_MUTATION ?= $(PROOFS)/link_partition_98.mutation
ARBITER_DEPTH ?= 8
ARBITER_INPUTS := rst_n bist_busy header_read header_stream header_word commit_request commit_stream \
	commit_highest commit_set_bit commit_position register_request register_op register_stream register_word \
	register_head register_highest scan_request scan_op scan_stream scan_word scan_head scan_clear state_rdata
ARBITER_OUTPUTS := sweep_done commit_grant register_grant scan_grant state_data header_capture scan_state_ready \
	scan_word_capture register_state_ready restart_write restart_stream state_en state_we state_addr state_wdata \
	state_wmask bitmap_en bitmap_we bitmap_addr bitmap_wdata bitmap_wmask

# Payload path
# Mutant 101 changes the outputs only with eight packet ends waiting. Its
# proof takes at most seven as given (an assumption of the miter), and
# check-proof-payload-ends proves that bound on the partition and the top's
# link port. Yices stalls in the base case of this miter, z3 does not.
PAYLOAD_MUTATION ?= $(PROOFS)/link_partition_101.mutation
PAYLOAD_DEPTH ?= 8
PAYLOAD_TIMEOUT ?= 600
PAYLOAD_INPUTS := rst_n enable write_valid write_data write_end write_abort record_push record_stream \
	record_offset record_length pkt_ready word_ready b_rdata
PAYLOAD_OUTPUTS := write_room end_room pkt_valid pkt_stream pkt_offset pkt_length word_valid word_data word_last \
	word_abort a_en a_addr a_wdata b_en b_addr busy

# Bound on the payload path's packet ends, in the top: a composition with
# gated clocks, proved by k-induction over 20 steps of the global clock (ten
# clock cycles, so that the base case reaches the first payload word)
ENDS_MUTATION ?=
ENDS_DEPTH ?= 20
ENDS_RTL := $(wildcard rtl/common/*.sv rtl/link/*.sv) rtl/top/link_port.sv $(PROOFS)/sram_ports.sv \
	$(PROOFS)/clock_gate_cell.sv $(PROOFS)/payload_end_bound.sv

# Its two assumptions on the descriptor table and the host writer, proved on
# the four link ports, those two units and their clock gates
LOOKUPS_MUTATION ?=
LOOKUPS_DEPTH ?= 12
LOOKUPS_RTL := rtl/common/reset_sync.sv rtl/common/clock_gate.sv rtl/common/sram_sp_64x64.sv rtl/top/link_port.sv \
	rtl/top/descriptor_table.sv rtl/top/host_writer.sv $(PROOFS)/sram_ports.sv $(PROOFS)/clock_gate_cell.sv \
	$(PROOFS)/port_lookup_bound.sv

# Top mutant 13: link 0's register write flag cleared in each cycle without a
# request byte. The proof runs in the top with the register fabric and the
# link registers, each behind its root clock gate.
REQUEST_WRITE_MUTATION ?= $(PROOFS)/top_control_13.mutation
REQUEST_WRITE_DEPTH ?= 16
REQUEST_WRITE_EXTRA := rtl/top/reg_fabric.sv rtl/link/link_regs.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv \
	$(PROOFS)/clock_gate_cell.sv

# Mutant 104 of the partition: state_data loaded in every cycle
# The arbiter's outputs change, so the proof is made at the partition: the arbiter and its mutant
# give equal outputs but state_data in every cycle and equal state_data in each cycle in which the
# partition reads it, and each of the three readers of state_data (arrival with the link input,
# the gap scanner and the link registers) keeps its outputs when state_data differs in any other
# cycle. rudp_link has no combinational loop, so the four relations hold together cycle by cycle.
STATE_LOAD_MUTATION ?= $(PROOFS)/link_partition_104.mutation
STATE_LOAD_DEPTH ?= 4
ARRIVAL_READS_RTL ?= rtl/link/arrival.sv
ARRIVAL_READS_DEPTH ?= 4
ARRIVAL_READS_INPUTS := rst_n enable awake link_tdata link_tvalid link_tlast payload_room end_room state_data \
	other_state_data bitmap_rdata verdict_valid verdict_ok restart_write restart_stream commit_grant
ARRIVAL_READS_OUTPUTS := decision packet_accept packet_entry queue_full commit_request commit_stream commit_highest \
	commit_set_bit commit_position count_committed count_duplicate count_beyond count_rejected changed busy
SCANNER_READS_RTL ?= rtl/link/gap_scanner.sv
SCANNER_READS_DEPTH ?= 8
LINK_REGS_READS_RTL ?= rtl/link/link_regs.sv
LINK_REGS_READS_DEPTH ?= 8

# Register port (mutant 25 of the top: the address taken again while cfg_ack is high)
CFG_PORT_MUTATION ?= $(PROOFS)/top_control_25.mutation
CFG_PORT_DEPTH ?= 8
CFG_PORT_INPUTS := reg_rst_n request_rst_n core_rst_n cfg_req cfg_we cfg_addr cfg_wdata core_acknowledge core_rdata
CFG_PORT_OUTPUTS := cfg_ack cfg_rdata core_request core_write core_address core_wdata

# Register fabric's clock gate (mutant 23 of the top holds it open): the fabric keeps every register
# in each cycle in which the gate would close
FABRIC_GATE_RTL ?= rtl/top/reg_fabric.sv
FABRIC_GATE_DEPTH ?= 4

# Order of the arbiter's grants, as the Cordonbleu-RUDP specification, section Decisions, gives it (mutant 98 of the partition breaks it)
ORDER_RTL ?= rtl/link/table_arbiter.sv
ORDER_DEPTH ?= 4
ORDER_INPUTS := rst_n bist_busy header_read commit_request register_request scan_request
ORDER_OUTPUTS := commit_grant register_grant scan_grant

.PHONY: check-proof-scanner check-proof-link-rx check-proof-link-regs check-proof-arbiter check-proof-payload \
	check-proof-state-load check-proof-arrival-reads check-proof-scanner-reads check-proof-link-regs-reads \
	check-proof-cfg-port check-fabric-gate check-arbiter-order check-proof-port-lookups check-proof-payload-ends \
	check-proof-request-write proof-survivors
check-proof-scanner:
	$(call check_log,proof_scanner,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(SCANNER_MUTATION) \
		--module gap_scanner --miter $(PROOFS)/gap_scanner_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(PROOF_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs $(subst $(space),$(comma),$(SCANNER_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(SCANNER_OUTPUTS)) --work $(CHECK_OUT)/proof_scanner)

check-proof-link-rx:
	$(call check_log,proof_link_rx,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(LINK_RX_MUTATION) \
		--module link_rx --miter $(PROOFS)/link_rx_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(LINK_RX_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs $(subst $(space),$(comma),$(LINK_RX_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(LINK_RX_OUTPUTS)) --work $(CHECK_OUT)/proof_link_rx)

check-proof-link-regs:
	$(call check_log,proof_link_regs,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(LINK_REGS_MUTATION) \
		--module link_regs --miter $(PROOFS)/link_regs_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(LINK_REGS_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs $(subst $(space),$(comma),$(LINK_REGS_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(LINK_REGS_OUTPUTS)) --work $(CHECK_OUT)/proof_link_regs)

check-proof-arbiter:
	$(call check_log,proof_arbiter,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(ARBITER_MUTATION) \
		--module table_arbiter --miter $(PROOFS)/table_arbiter_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(ARBITER_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs $(subst $(space),$(comma),$(ARBITER_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(ARBITER_OUTPUTS)) --work $(CHECK_OUT)/proof_arbiter)

check-proof-payload:
	$(call check_log,proof_payload,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(PAYLOAD_MUTATION) \
		--module payload_path --miter $(PROOFS)/payload_path_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(PAYLOAD_DEPTH) --timeout $(PAYLOAD_TIMEOUT) --inputs $(subst $(space),$(comma),$(PAYLOAD_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(PAYLOAD_OUTPUTS)) --solver z3 --work $(CHECK_OUT)/proof_payload)

check-proof-request-write:
	$(call check_log,proof_request_write,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(REQUEST_WRITE_MUTATION) \
		--module link_clock_control --miter $(PROOFS)/request_write_miter.sv --sby $(PROOFS)/equivalence_gated.sby \
		--extra $(subst $(space),$(comma),$(strip $(REQUEST_WRITE_EXTRA))) --depth $(REQUEST_WRITE_DEPTH) \
		--timeout $(PROOF_TIMEOUT) --inputs rst_pin_n$(comma)request$(comma)write$(comma)address \
		--outputs awake$(comma)request_valid$(comma)request_addr$(comma)request_wdata \
		--solver z3 --work $(CHECK_OUT)/proof_request_write)

check-proof-port-lookups:
	$(call check_log,proof_port_lookups,$(PROOF_PYTHON) $(PROOFS)/property_proof.py --name port_lookup_bound \
		--top port_lookup_bound --rtl $(subst $(space),$(comma),$(strip $(LOOKUPS_RTL))) \
		--sby $(PROOFS)/port_lookup_bound.sby --depth $(LOOKUPS_DEPTH) --timeout $(PROOF_TIMEOUT) \
		$(if $(LOOKUPS_MUTATION),--mutation $(LOOKUPS_MUTATION)) --work $(CHECK_OUT)/proof_port_lookups)

check-proof-payload-ends:
	$(call check_log,proof_payload_ends,$(PROOF_PYTHON) $(PROOFS)/property_proof.py --name payload_end_bound \
		--top payload_end_bound --rtl $(subst $(space),$(comma),$(strip $(ENDS_RTL))) \
		--sby $(PROOFS)/payload_end_bound.sby --depth $(ENDS_DEPTH) --timeout $(PROOF_TIMEOUT) \
		$(if $(ENDS_MUTATION),--mutation $(ENDS_MUTATION)) --work $(CHECK_OUT)/proof_payload_ends)

check-proof-state-load:
	$(call check_log,proof_state_load,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(STATE_LOAD_MUTATION) \
		--module table_arbiter --miter $(PROOFS)/table_arbiter_read_miter.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(STATE_LOAD_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs $(subst $(space),$(comma),$(ARBITER_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(filter-out state_data,$(ARBITER_OUTPUTS))) --work $(CHECK_OUT)/proof_state_load)

check-proof-arrival-reads:
	$(call check_log,proof_arrival_reads,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(ARRIVAL_READS_RTL) \
		--name arrival_reads --module arrival --miter $(PROOFS)/arrival_reads_miter.sv --sby $(PROOFS)/equivalence.sby \
		--extra rtl/link/link_rx.sv --depth $(ARRIVAL_READS_DEPTH) --timeout $(PROOF_TIMEOUT) \
		--inputs $(subst $(space),$(comma),$(ARRIVAL_READS_INPUTS)) \
		--outputs $(subst $(space),$(comma),$(ARRIVAL_READS_OUTPUTS)) --work $(CHECK_OUT)/proof_arrival_reads)

check-proof-scanner-reads:
	$(call check_log,proof_scanner_reads,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(SCANNER_READS_RTL) \
		--name gap_scanner_reads --module gap_scanner --miter $(PROOFS)/gap_scanner_reads_miter.sv \
		--sby $(PROOFS)/equivalence.sby --depth $(SCANNER_READS_DEPTH) --timeout $(PROOF_TIMEOUT) \
		--inputs $(subst $(space),$(comma),$(SCANNER_INPUTS) other_state_data) \
		--outputs $(subst $(space),$(comma),$(SCANNER_OUTPUTS)) --work $(CHECK_OUT)/proof_scanner_reads)

check-proof-link-regs-reads:
	$(call check_log,proof_link_regs_reads,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(LINK_REGS_READS_RTL) \
		--name link_regs_reads --module link_regs --miter $(PROOFS)/link_regs_reads_miter.sv \
		--sby $(PROOFS)/equivalence.sby --depth $(LINK_REGS_READS_DEPTH) --timeout $(PROOF_TIMEOUT) \
		--inputs $(subst $(space),$(comma),$(LINK_REGS_INPUTS) other_state_data) \
		--outputs $(subst $(space),$(comma),$(LINK_REGS_OUTPUTS)) --work $(CHECK_OUT)/proof_link_regs_reads)

check-proof-cfg-port:
	$(call check_log,proof_cfg_port,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(CFG_PORT_MUTATION) \
		--module cfg_port --miter $(PROOFS)/cfg_port_miter.sv --sby $(PROOFS)/equivalence.sby \
		--extra rtl/common/sync_bit.sv --depth $(CFG_PORT_DEPTH) --timeout $(PROOF_TIMEOUT) \
		--inputs $(subst $(space),$(comma),$(CFG_PORT_INPUTS)) --outputs $(subst $(space),$(comma),$(CFG_PORT_OUTPUTS)) \
		--work $(CHECK_OUT)/proof_cfg_port)

check-fabric-gate:
	$(call check_log,fabric_gate,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(FABRIC_GATE_RTL) \
		--check clock_gate --module reg_fabric --miter $(PROOFS)/reg_fabric_gate.sv --sby $(PROOFS)/equivalence.sby \
		--depth $(FABRIC_GATE_DEPTH) --timeout $(PROOF_TIMEOUT) --inputs rst_n$(comma)request --outputs active \
		--work $(CHECK_OUT)/fabric_gate)

check-arbiter-order:
	$(call check_log,arbiter_order,$(PROOF_PYTHON) $(PROOFS)/mutant_proof.py $(ORDER_RTL) \
		--check arbiter_order --module table_arbiter --miter $(PROOFS)/table_arbiter_order.sv \
		--sby $(PROOFS)/equivalence.sby --depth $(ORDER_DEPTH) --timeout $(PROOF_TIMEOUT) \
		--inputs $(subst $(space),$(comma),$(ORDER_INPUTS)) --outputs $(subst $(space),$(comma),$(ORDER_OUTPUTS)) \
		--work $(CHECK_OUT)/arbiter_order)

proof-survivors:
	@$(MAKE) --no-print-directory check-proof-scanner CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-link-rx CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-link-regs CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-state-load CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-arrival-reads CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-scanner-reads CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-link-regs-reads CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-cfg-port CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-fabric-gate CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-arbiter-order CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-port-lookups CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-payload-ends CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-payload CHECK_OUT=$(PROOF_OUT)
	@$(MAKE) --no-print-directory check-proof-request-write CHECK_OUT=$(PROOF_OUT)
