# Slice smoke bench

UNIT_BUILD ?= build/unit
PYTHON ?= python3
SLICE_VECTORS = $(UNIT_BUILD)/gce_slice_smoke.vec
SLICE_SOURCES = tb/unit/cells/ICGx1_ASAP7_75t_L.sv models/fakeram_256x128.sv rtl/clock_gate.sv rtl/hash_engine.sv \
  rtl/issue_window.sv rtl/wire_table.sv rtl/label_bank.sv rtl/label_prep.sv rtl/hash_sched.sv rtl/free_queue.sv \
  rtl/assembly.sv rtl/record_port.sv rtl/xchg_port.sv rtl/gce_slice.sv tb/unit/gce_slice_smoke_tb.sv
UNIT_JOBS ?= 8
# The bench passes addresses and tags as int, so their upper bits go unread.
SLICE_SIM = verilator --binary --timing --assert -Wall -Wno-UNUSEDSIGNAL -j $(UNIT_JOBS) --top-module gce_slice_smoke_tb

# Order bench: directed cases of the slice's issue and landing rules
ORDER_VECTORS = $(UNIT_BUILD)/gce_slice_order.vec
ORDER_SOURCES = $(filter-out tb/unit/gce_slice_smoke_tb.sv,$(SLICE_SOURCES)) tb/unit/gce_slice_order_tb.sv
ORDER_SIM = verilator --binary --timing --assert -Wall -Wno-UNUSEDSIGNAL -j $(UNIT_JOBS) --top-module gce_slice_order_tb
ORDER_CASES = held_bank_starvation unlanded_claim second_read_block younger_behind_chosen
ORDER_HELD_OFF = $(UNIT_BUILD)/held_off/gce_slice.sv

.PHONY: unit-slice unit-slice-fault unit-slice-order unit-slice-order-fault

$(SLICE_VECTORS): tb/unit/gce_slice_smoke_vectors.py model/garble.py model/keccak.py
	$(PYTHON) tb/unit/gce_slice_smoke_vectors.py $@

# Run the bench with two engines and with one
unit-slice: $(SLICE_SOURCES) $(SLICE_VECTORS)
	$(SLICE_SIM) -GENGINES=2 --Mdir $(UNIT_BUILD)/slice_2 $(SLICE_SOURCES)
	$(UNIT_BUILD)/slice_2/Vgce_slice_smoke_tb +verilator+quiet +vectors=$(SLICE_VECTORS)
	$(SLICE_SIM) -GENGINES=1 --Mdir $(UNIT_BUILD)/slice_1 $(SLICE_SOURCES)
	$(UNIT_BUILD)/slice_1/Vgce_slice_smoke_tb +verilator+quiet +vectors=$(SLICE_VECTORS)
	$(MAKE) --no-print-directory unit-slice-order

# The bench must fail on a vector file with one wrong control bit, the slice's checks on a stray exchange label, and the
# order bench on its own faults
unit-slice-fault: $(SLICE_SOURCES) tb/unit/gce_slice_smoke_vectors.py
	$(SLICE_SIM) -GENGINES=2 --Mdir $(UNIT_BUILD)/slice_2 $(SLICE_SOURCES)
	$(PYTHON) tb/unit/gce_slice_smoke_vectors.py --fault $(UNIT_BUILD)/gce_slice_fault.vec
	if $(UNIT_BUILD)/slice_2/Vgce_slice_smoke_tb +verilator+quiet +vectors=$(UNIT_BUILD)/gce_slice_fault.vec; then \
	  echo "unit-slice-fault: bench passed a wrong vector"; exit 1; \
	else \
	  echo "unit-slice-fault: bench caught the wrong vector"; \
	fi
	if $(UNIT_BUILD)/slice_2/Vgce_slice_smoke_tb +verilator+quiet +vectors=$(SLICE_VECTORS) +bad_exchange; then \
	  echo "unit-slice-fault: slice took an exchange label with an unknown tag"; exit 1; \
	else \
	  echo "unit-slice-fault: slice check caught the unknown tag"; \
	fi
	$(MAKE) --no-print-directory unit-slice-order-fault

$(ORDER_VECTORS): tb/unit/gce_slice_order_vectors.py model/garble.py model/keccak.py
	$(PYTHON) tb/unit/gce_slice_order_vectors.py $@

# Run the order bench with two engines and with one
unit-slice-order: $(ORDER_SOURCES) $(ORDER_VECTORS)
	$(ORDER_SIM) -GENGINES=2 --Mdir $(UNIT_BUILD)/order_2 $(ORDER_SOURCES)
	$(UNIT_BUILD)/order_2/Vgce_slice_order_tb +verilator+quiet +vectors=$(ORDER_VECTORS)
	$(ORDER_SIM) -GENGINES=1 --Mdir $(UNIT_BUILD)/order_1 $(ORDER_SOURCES)
	$(UNIT_BUILD)/order_1/Vgce_slice_order_tb +verilator+quiet +vectors=$(ORDER_VECTORS)

# Every check of a case must fail when its expectations are skewed, and the starvation case must fail on a slice
# whose held banks are tied off
unit-slice-order-fault: $(ORDER_SOURCES) $(ORDER_VECTORS)
	$(ORDER_SIM) -GENGINES=1 --Mdir $(UNIT_BUILD)/order_1 $(ORDER_SOURCES)
	for name in $(ORDER_CASES); do \
	  log=$(UNIT_BUILD)/order_skew_$$name.log; \
	  if $(UNIT_BUILD)/order_1/Vgce_slice_order_tb +verilator+quiet +vectors=$(ORDER_VECTORS) +skew=$$name > $$log 2>&1; then \
	    echo "unit-slice-order-fault: $$name passed with wrong expectations"; exit 1; \
	  fi; \
	  if ! grep -Eq "^$$name: ([0-9]+) checks, \1 failed$$" $$log; then \
	    grep -E "^[a-z_]+: [0-9]+ checks" $$log; \
	    echo "unit-slice-order-fault: some checks of $$name passed with wrong expectations"; exit 1; \
	  fi; \
	  echo "unit-slice-order-fault: $$(grep -E "^$$name: " $$log)"; \
	done
	mkdir -p $(dir $(ORDER_HELD_OFF))
	sed "s/held_banks <= (pick_valid && !issue_fire) ? pick_banks : 4'd0;/held_banks <= 4'd0;/" rtl/gce_slice.sv > $(ORDER_HELD_OFF)
	if cmp -s rtl/gce_slice.sv $(ORDER_HELD_OFF); then \
	  echo "unit-slice-order-fault: held bank register not found in rtl/gce_slice.sv"; exit 1; \
	fi
	$(ORDER_SIM) -GENGINES=1 --Mdir $(UNIT_BUILD)/order_held_off $(subst rtl/gce_slice.sv,$(ORDER_HELD_OFF),$(ORDER_SOURCES))
	if $(UNIT_BUILD)/order_held_off/Vgce_slice_order_tb +verilator+quiet +vectors=$(ORDER_VECTORS) > $(UNIT_BUILD)/order_held_off.log 2>&1; then \
	  echo "unit-slice-order-fault: bench passed a slice without held banks"; exit 1; \
	fi
	grep -E "FAIL|checks" $(UNIT_BUILD)/order_held_off.log
	if ! grep -q "FAIL held_bank_starvation" $(UNIT_BUILD)/order_held_off.log; then \
	  echo "unit-slice-order-fault: starvation case passed without held banks"; exit 1; \
	fi
	echo "unit-slice-order-fault: starvation case caught the slice without held banks"
