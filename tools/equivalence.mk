EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1200

EQUIVALENCE_GOLDEN_X_tse_stripe = free
EQUIVALENCE_GOLDEN_X_tse_top = free
EQUIVALENCE_GOLDEN_X_tse_top_pixel_mask = free
EQUIVALENCE_GOLDEN_X_tse_stripe_spares = free
EQUIVALENCE_GOLDEN_X_tse_top_spares = free
EQUIVALENCE_GOLDEN_X_tse_top_stall_flag = free

# reference of one level, with its findings: top, folder, libraries, black
# boxes, outputs taken off, RTL files
equivalence_reference = $(SYNTH) ref --top $(1) -o $(2)/reference.v --findings $(2)/findings.txt \
	$(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) $(addprefix --remove-port ,$(5)) $(6)

# the flow's synthesis once more, with its stages: stages folder, top, output
# folder, SDC, RTL files
equivalence_stages = NUM_CORES=$(EQUIVALENCE_THREADS) $(SYNTH) tools/equivalence_stages.tcl $(1) $(2) $(3) $(4) -- $(5)

# job file: design description, job, kind (synthesis or layout), settings
equivalence_job = tclsh tools/equivalence_job.tcl $(1) $(2) $(3) \
	threads=$(EQUIVALENCE_THREADS) budget=$(EQUIVALENCE_BUDGET) $(4)

# One job in its folder, with its verdict and exit code beside it: folder,
# kind, label. Only exit 0 with the verdict EQUIVALENT passes; a difference
# exits 1 and no answer 2.
define equivalence_prove
start=$$(date +%s); \
( cd $(1) && $(EQUIVALENCE) --config $(2).yaml > $(2).out 2>&1 ); status=$$?; \
echo $$status > $(1)/$(2).status; \
verdict=$$(grep -o 'Verdict: .*' $(1)/$(2).out | tail -1 | cut -c10-); \
echo "$${verdict:-no verdict}" > $(1)/$(2).verdict; \
echo "$(3): $$(echo "$${verdict:-no verdict, exit $$status}" | sed 's/): .*/)/'), $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] && echo "$$verdict" | grep -q '^EQUIVALENT (exit 0)'
endef
