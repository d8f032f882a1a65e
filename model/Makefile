# mastiff-model

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Werror

SOURCES := $(filter-out src/main.cpp,$(wildcard src/*.cpp))
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard src/*.h)

.PHONY: all test capacity harvest churn clean

all: $(BUILD)/mastiff-model

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libmastiff.a: $(OBJECTS)
	ar rcs $@ $^

$(BUILD)/mastiff-model: src/main.cpp $(BUILD)/libmastiff.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libmastiff.a -o $@

$(BUILD)/model-test: tests/model_test.cpp tests/emulator.h tests/churn.h $(BUILD)/libmastiff.a $(HEADERS)
	$(CXX) $(CXXFLAGS) -Isrc -Itests $< $(BUILD)/libmastiff.a -o $@

$(BUILD)/model-churn: tests/churn_test.cpp tests/churn.h $(BUILD)/libmastiff.a $(HEADERS)
	$(CXX) $(CXXFLAGS) -Isrc -Itests $< $(BUILD)/libmastiff.a -o $@

test: $(BUILD)/model-test $(BUILD)/mastiff-model
	@mkdir -p $(BUILD)/cases
	$(BUILD)/model-test --cases ../tests/cases --work $(BUILD)/cases

capacity: $(BUILD)/mastiff-model
	$(BUILD)/mastiff-model capacity

$(BUILD)/harvest-sim: tests/harvest_sim.cpp
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) $< -o $@

harvest: $(BUILD)/harvest-sim
	$(BUILD)/harvest-sim

# Long, outside CI: 1,000 change sets on each capacity list, one list per job
CHURN_CHANGES ?= 1000
churn: $(BUILD)/model-churn
	@mkdir -p $(BUILD)/churn
	printf '%s\n' nested24 random24 random32 | xargs -P 3 -I{} sh -c \
	  '$(BUILD)/model-churn --changes $(CHURN_CHANGES) {} > $(BUILD)/churn/{}.log 2>&1; status=$$?; cat $(BUILD)/churn/{}.log; exit $$status'

clean:
	rm -rf $(BUILD)
