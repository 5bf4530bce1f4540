BUILD ?= ../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
CASES ?= $(wildcard ../tests/cases/murphi_*.sed)

MODELS := messages pipeline

.PHONY: model negative $(MODELS)

model: $(MODELS)

$(MODELS):
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	./check.sh $(BUILD)/$@ $(TIME_LIMIT)

negative:
	./negative.sh $(BUILD) $(THREADS) $(TIME_LIMIT) $(CASES)
