MUTANT_PROOF_DIR ?= build/mutant-proof
MUTANT_PROOF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_PROOF_LIB = $(MUTANT_PROOF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_PROOF_SOURCES = rtl/complex_multiplier.sv rtl/clock_gate.sv
MUTANT_PROOF_DONT_USE = sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp

# wall-clock budget of each check, in seconds
MUTANT_PROOF_BUDGET ?= 600

.PHONY: mutant-proof mutant-proof-control

# The patched copy is synthesized once and its netlist is checked twice: against the
# reference of the patched RTL, which shows that the netlist stands for the mutant, and
# against the reference of rtl/ as it stands. The RTL cannot be the candidate of a check,
# so the netlist carries the mutant into the comparison.
define mutant_prepare
	rm -rf $(MUTANT_PROOF_DIR)/$(1)
	mkdir -p $(MUTANT_PROOF_DIR)/$(1)/rtl $(MUTANT_PROOF_DIR)/$(1)/synthesis/in $(MUTANT_PROOF_DIR)/$(1)/proof/in
	cp $(MUTANT_PROOF_SOURCES) $(MUTANT_PROOF_DIR)/$(1)/rtl
	patch -p1 -d $(MUTANT_PROOF_DIR)/$(1) < $(2)

	gatesyn --top complex_multiplier --lib $(MUTANT_PROOF_LIB) --same-polarity --registers keep \
	  $(foreach cell,$(MUTANT_PROOF_DONT_USE),--dont-use '$(cell)') --threads 4 \
	  --stages $(MUTANT_PROOF_DIR)/$(1)/synthesis/in/stages -o $(MUTANT_PROOF_DIR)/$(1)/synthesis/in/netlist.v \
	  $(addprefix $(MUTANT_PROOF_DIR)/$(1)/,$(MUTANT_PROOF_SOURCES)) > $(MUTANT_PROOF_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_PROOF_DIR)/$(1)/synth.log; exit 1; }
	cp $(MUTANT_PROOF_DIR)/$(1)/synthesis/in/netlist.v $(MUTANT_PROOF_DIR)/$(1)/proof/in/netlist.v
	cp -r $(MUTANT_PROOF_DIR)/$(1)/synthesis/in/stages $(MUTANT_PROOF_DIR)/$(1)/proof/in/stages

	gatesyn ref --top complex_multiplier --lib $(MUTANT_PROOF_LIB) --findings $(MUTANT_PROOF_DIR)/$(1)/synthesis/reference.found \
	  -o $(MUTANT_PROOF_DIR)/$(1)/synthesis/in/reference.v $(addprefix $(MUTANT_PROOF_DIR)/$(1)/,$(MUTANT_PROOF_SOURCES)) \
	  > $(MUTANT_PROOF_DIR)/$(1)/synthesis/reference.log 2>&1
	gatesyn ref --top complex_multiplier --lib $(MUTANT_PROOF_LIB) --findings $(MUTANT_PROOF_DIR)/$(1)/proof/reference.found \
	  -o $(MUTANT_PROOF_DIR)/$(1)/proof/in/reference.v $(MUTANT_PROOF_SOURCES) \
	  > $(MUTANT_PROOF_DIR)/$(1)/proof/reference.log 2>&1

	for job in synthesis proof; do \
	  sed -e "s|@KIT@|$(MUTANT_PROOF_KIT)|g" -e "s|@BUDGET@|$(MUTANT_PROOF_BUDGET)|g" tools/mutant_proof.yaml \
	    > $(MUTANT_PROOF_DIR)/$(1)/$$job/job.yaml; \
	done
endef

# eqcheck refuses paths through links and inputs in its own folder, so each job runs in
# its resolved folder with its inputs in in/. Only the given exit code passes.
define mutant_eqcheck
	@cd $$(realpath $(1)) || exit 1; \
	start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict" eqcheck.out; \
	test $$status -eq $(2)
endef

mutant-proof:
	$(call mutant_prepare,sum_q_bit10,tests/mutants/complex_multiplier_sum_q_bit10.patch)
	$(call mutant_eqcheck,$(MUTANT_PROOF_DIR)/sum_q_bit10/synthesis,0)
	$(call mutant_eqcheck,$(MUTANT_PROOF_DIR)/sum_q_bit10/proof,0)
	@echo "PASS mutant-proof: the bit 10 mutant of sum_q is equal to the RTL"

# Exit 1 is a difference found. No answer (2) or a refused job fails the target.
mutant-proof-control:
	$(call mutant_prepare,sum_q_bit15,tests/mutants/complex_multiplier_sum_q_bit15.patch)
	$(call mutant_eqcheck,$(MUTANT_PROOF_DIR)/sum_q_bit15/synthesis,0)
	$(call mutant_eqcheck,$(MUTANT_PROOF_DIR)/sum_q_bit15/proof,1)
	@echo "PASS mutant-proof-control: the bit 15 mutant of sum_q differs from the RTL"
