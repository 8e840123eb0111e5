# Reference model, frame generator and test cases

OUT          ?= build
MODEL_BUILD  := $(OUT)/model
MODEL_CFLAGS := -O2 -std=gnu99 -Wall -Wextra
MODEL_COMMON := model/common.c model/syntax.c
MODEL_HEADERS := model/adec.h model/decoder.h model/tables.h
CASE_NAMES   := config plain aht coupling spx blksw errors reset workload directed coupling_off exponents cut_packet silence_acmod4 silence_hold header_end

.PHONY: tables model model-test cases

# Regenerate model/tables.h and rtl/adec_rom_*.v
tables:
	python3 scripts/gen_tables.py

model: $(MODEL_BUILD)/adec_model $(MODEL_BUILD)/adec_gen

$(MODEL_BUILD)/adec_model: model/adec_model.c model/decoder.c $(MODEL_COMMON) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	gcc $(MODEL_CFLAGS) -o $@ model/adec_model.c model/decoder.c $(MODEL_COMMON)

$(MODEL_BUILD)/adec_gen: model/adec_gen.c $(MODEL_COMMON) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	gcc $(MODEL_CFLAGS) -o $@ model/adec_gen.c $(MODEL_COMMON)

$(MODEL_BUILD)/selftest: model/selftest.c model/decoder.c $(MODEL_COMMON) $(MODEL_HEADERS)
	mkdir -p $(MODEL_BUILD)
	gcc $(MODEL_CFLAGS) -o $@ model/selftest.c model/decoder.c $(MODEL_COMMON) -lm

# Check the operators and the transform against double precision
model-test: $(MODEL_BUILD)/selftest
	$(MODEL_BUILD)/selftest

# Write the stimulus of every case, then the model's expected PCM and status
cases: model
	mkdir -p tests/cases
	$(MODEL_BUILD)/adec_gen tests/cases all
	for name in $(CASE_NAMES); do \
	  $(MODEL_BUILD)/adec_model tests/cases/$$name.stim.hex tests/cases/$$name.pcm.hex tests/cases/$$name.status.hex || exit 1; \
	done
