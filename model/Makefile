# mastiff-model

BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Werror

SOURCES := $(filter-out src/main.cpp,$(wildcard src/*.cpp))
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard src/*.h)

.PHONY: all test capacity harvest clean

all: $(BUILD)/mastiff-model

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libmastiff.a: $(OBJECTS)
	ar rcs $@ $^

$(BUILD)/mastiff-model: src/main.cpp $(BUILD)/libmastiff.a
	$(CXX) $(CXXFLAGS) $< $(BUILD)/libmastiff.a -o $@

$(BUILD)/model-test: tests/model_test.cpp tests/emulator.h $(BUILD)/libmastiff.a $(HEADERS)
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

clean:
	rm -rf $(BUILD)
