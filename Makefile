# Battambang-ME build and sign-off

SIGNOFF_CONFIG := signoff/bme.toml
ODD_CONFIG := signoff/bme_odd.toml
THREADS ?= 8
PYTHON ?= python3

.PHONY: help cases cases-check model-test bench ci ci-signoff ci-early signoff record
.PHONY: odd-config odd-config-check odd-config-check-bad ir-odd

help:
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make model-test  quick tests of the reference model"
	@echo "make bench       lock, design and bench checks on the RTL"
	@echo "make ci          the CI checks (bench, mutants, flow to global placement, early sign-off)"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make route       through detailed routing and GDS"
	@echo "make views       hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order)"
	@echo "make signoff     full rebuild and sign-off"
	@echo "make ir-odd      IR drop with the bump rows of the odd copies of the stack"
	@echo "make base-unpack unpack the release's base database into build/base and check its sums"

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The committed cases must be what the generator writes now
cases-check: cases
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

# Port equivalence of the two mutants that the bench cannot catch. One sby
# call per task, which runs several times faster than one call for all six.
MUTANT_TASKS = schedule schedule_49 row_best_valid row_best_valid_0 difference_slot difference_slot_0

.PHONY: mutant-proofs
mutant-proofs:
	cd tests/formal && for task in $(MUTANT_TASKS); do \
		sby -f -d $(CURDIR)/build/formal/mutants_$$task mutants.sby $$task || exit 1; \
	done

# The window-change flag is never set and cleared at one edge, and is set for
# one block in flight at a time
.PHONY: flag-proof
flag-proof:
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/mutants_flag mutants.sby flag

# Lambda crossing of bme_ring on two free clocks with metastable first stages,
# under the reset rules of the integration notes; the c01afee tasks run the
# same checks on release 1.3's node and must fail
CROSSING_TASKS = shadow copy write acknowledge \
	shadow_core copy_core write_core acknowledge_core shadow_ring copy_ring write_ring acknowledge_ring \
	shadow_both copy_both write_both acknowledge_both cover_core cover_ring cover_bring_up \
	shadow_c01afee_core copy_c01afee_core write_c01afee_core acknowledge_c01afee_core \
	shadow_c01afee_ring copy_c01afee_ring write_c01afee_ring acknowledge_c01afee_ring

.PHONY: crossing-proof
crossing-proof:
	mkdir -p build/formal
	git show c01afee:rtl/bme_ring.sv > build/formal/bme_ring_c01afee.sv
	cd tests/formal && status=0; for task in $(CROSSING_TASKS); do \
		sby -f -d $(CURDIR)/build/formal/crossing_$$task crossing.sby $$task || status=1; \
	done; exit $$status

# The bench reads tests/cases, so it waits for the regenerated cases
ci-signoff: cases-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_RTL_THREADS) --out build/signoff/ci

# The flow gets a serial make of its own, because the ORFS synthesis rule
# names two outputs and would start yosys twice under -j.
ci-early:
	$(MAKE) --no-print-directory -j1 ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BME_OBJECTS)/3_3_place_gp_legal.odb -j $(THREADS) --out build/signoff/ci_early

# The test command of the README
# The RTL checks run beside the flow, which keeps its own 8 threads. They get 6
# more, within the 15 cores of CI, and end while synthesis still runs on one.
CI_RTL_THREADS ?= 6

ci:
	$(MAKE) --no-print-directory -j 5 -O ci-early model-test reset-xcheck ci-signoff odd-config-check

# Full rebuild and sign-off: the flow to GDS with its timing ECO, the views,
# our own checks, then the whole run. Every part runs whatever an earlier one
# gave, and make fails if any failed.
signoff: eco views
	@status=0; \
	for target in checks eco-check scan-check liberty-check hold-classes ir-odd; do \
		$(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out build/signoff/bme || status=1; \
	exit $$status

# Odd copies of the stack
# Copies 1, 3, 5 and 7 see the bump rows half a pitch off, VDD where copy 0
# has VSS. Copy 3 reads the largest drop of them, so its feed points stand for
# all four. The configuration is written from bme.toml and must differ from it
# in the sources lines alone.
ODD_FLOORPLAN_ODB ?= $(BME_RESULTS)/2_floorplan.odb

odd-config:
	$(PYTHON) scripts/power_sources.py $(ODD_FLOORPLAN_ODB) --copy 3 --config $(SIGNOFF_CONFIG) > build/bme_odd.toml
	mv build/bme_odd.toml $(ODD_CONFIG)

odd-config-check:
	mkdir -p build/checks
	grep -v '^sources\.' $(SIGNOFF_CONFIG) > build/checks/bme_rest.toml
	head -1 $(ODD_CONFIG) | grep -q '^# Written by scripts/power_sources.py from '
	tail -n +2 $(ODD_CONFIG) | grep -v '^sources\.' | diff build/checks/bme_rest.toml -

# The check once on a bad input, bme.toml with its shift mode renamed
odd-config-check-bad:
	mkdir -p build/checks/bad
	sed 's/^name = "shift"/name = "scan"/' $(SIGNOFF_CONFIG) > build/checks/bad/bme.toml
	! $(MAKE) --no-print-directory odd-config-check SIGNOFF_CONFIG=build/checks/bad/bme.toml > build/checks/bad/odd_config.log 2>&1
	grep '^< name = "scan"' build/checks/bad/odd_config.log

ir-odd: odd-config-check
	signoff run $(ODD_CONFIG) --only ir -j $(THREADS) --out build/signoff/bme_odd

# The same rebuild and sign-off, whose run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?=

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record

# The signed database is the timing ECO's, the eco variant of the flow
SIGNED_RESULTS = $(CURDIR)/build/flow/results/asap7/bme/eco
VIEWS_RESULTS = $(SIGNED_RESULTS)
CHECK_ODB = $(SIGNED_RESULTS)/6_final.odb
CHECK_SPEF = $(SIGNED_RESULTS)/6_final.spef
SCAN_CHECK_ODB = $(SIGNED_RESULTS)/6_final.odb
export CHECK_ODB CHECK_SPEF

# Base database of release 1.2, for the metal-only patch of release 1.3
# (make patch and its checks in flow/flow.mk and scripts/checks.mk). Neither
# make signoff nor CI reads it.
# base-archive packs the signed database and what a metal-only change reads
# beside it into base/, with their checksums, from a finished make record.
# base-unpack unpacks them into build/base and checks every sum. xz runs on
# one thread, whose output does not depend on the machine.
BASE_DIR = base
BASE_UNPACKED = $(CURDIR)/build/base
BASE_FILES = 6_final.odb 6_final.sdc 6_final.v 6_final.spef
BASE_RUN ?=

.PHONY: base-archive base-unpack
base-archive:
	test -n "$(BASE_RUN)" || { echo "base-archive: name the run, BASE_RUN=NAME"; exit 1; }
	mkdir -p $(BASE_DIR)
	rm -f $(BASE_DIR)/*.xz
	for file in $(BASE_FILES); do xz -T1 -6 -c $(SIGNED_RESULTS)/$$file > $(BASE_DIR)/bme_$$file.xz || exit 1; done
	cd $(SIGNED_RESULTS) && sha256sum $(BASE_FILES) > $(CURDIR)/$(BASE_DIR)/files.sha256
	cd $(BASE_DIR) && sha256sum $(addprefix bme_,$(addsuffix .xz,$(BASE_FILES))) > archive.sha256
	{ echo "Written by make base-archive from run $(BASE_RUN), the timing ECO's database of commit $$(git rev-parse HEAD)"; \
	  echo; echo "file  bytes  sha256"; \
	  cd $(SIGNED_RESULTS) && for file in $(BASE_FILES); do echo "$$file  $$(stat -c %s $$file)  $$(sha256sum $$file | cut -d' ' -f1)"; done; \
	  cd $(CURDIR)/$(BASE_DIR) && for file in bme_*.xz; do echo "$$file  $$(stat -c %s $$file)  $$(sha256sum $$file | cut -d' ' -f1)"; done; \
	} > $(BASE_DIR)/MANIFEST

base-unpack:
	cd $(BASE_DIR) && sha256sum --check --strict archive.sha256
	mkdir -p $(BASE_UNPACKED)
	for file in $(BASE_FILES); do xz -dc $(BASE_DIR)/bme_$$file.xz > $(BASE_UNPACKED)/$$file || exit 1; done
	cd $(BASE_UNPACKED) && sha256sum --check --strict $(CURDIR)/$(BASE_DIR)/files.sha256

# The patch reads the base database
patch-cone: base-unpack

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
