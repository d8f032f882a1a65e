# Murphi models

BUILD ?= ../build/murphi
MODELS := meter_pipeline meter_pipeline_second_read meter_pipeline_engine commit

.PHONY: all mutants clean $(MODELS)

all: $(MODELS)

meter_pipeline commit:
	./check.sh $@.m $(BUILD)

# Check the second read of a bucket ahead of writes with a generated copy of the model.
meter_pipeline_second_read:
	@mkdir -p $(BUILD)
	sed 's/SECOND_READ_AHEAD: false;/SECOND_READ_AHEAD: true;/' meter_pipeline.m > $(BUILD)/$@.m
	@grep -q 'SECOND_READ_AHEAD: true;' $(BUILD)/$@.m || { echo "FAIL $@: option not found"; exit 1; }
	./check.sh $(BUILD)/$@.m $(BUILD)

# Check the engine's issue rule: reads go on ahead of queued writes while the bus is reading, and a refill
# reads ahead of them, but never between the two words of a record. Writes stay queued longer, so the table
# needs 6 entries and the write queue 8 words.
meter_pipeline_engine:
	@mkdir -p $(BUILD)
	sed -e 's/READS_AHEAD: false;/READS_AHEAD: true;/' -e 's/TABLE_SIZE:  5;/TABLE_SIZE:  6;/' \
	    -e 's/WRITE_SLOTS: 6;/WRITE_SLOTS: 8;/' -e 's/PAIR_WHOLE: false;/PAIR_WHOLE: true;/' \
	    meter_pipeline.m > $(BUILD)/$@.m
	@grep -q '^  READS_AHEAD: true;' $(BUILD)/$@.m && grep -q 'REFILL_READS_AHEAD: true;' $(BUILD)/$@.m && \
	  grep -q 'TABLE_SIZE:  6;' $(BUILD)/$@.m && grep -q 'WRITE_SLOTS: 8;' $(BUILD)/$@.m && \
	  grep -q 'PAIR_WHOLE: true;' $(BUILD)/$@.m || \
	  { echo "FAIL $@: option not found"; exit 1; }
	./check.sh $(BUILD)/$@.m $(BUILD)

mutants:
	./mutants.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)
