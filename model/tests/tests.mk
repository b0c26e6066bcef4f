# MODEL UNIT TESTS

MODEL_TEST_BUILD := $(BUILD)/mtest
MODEL_TEST_SRCS := $(addprefix model/tests/,main.cpp test_gradient.cpp test_fifo.cpp test_projection.cpp \
  test_vote.cpp test_peaks.cpp test_fitter.cpp test_core.cpp test_display.cpp \
  test_stripe.cpp)
MODEL_TEST_OBJS := $(patsubst model/tests/%.cpp,$(MODEL_TEST_BUILD)/obj/%.o,$(MODEL_TEST_SRCS))
MODEL_TEST_CASES ?= tests/cases/model
MODEL_TEST_TIMEOUT ?= 600
PYTHON ?= python3
MODEL_TEST_FLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INC) -Imodel/tests

.PHONY: model-tests model-tests-cases model-tests-cases-check

model-tests: $(MODEL_TEST_BUILD)/model_tests
	timeout $(MODEL_TEST_TIMEOUT) $(MODEL_TEST_BUILD)/model_tests --cases $(MODEL_TEST_CASES) --tables $(MODEL_TABLES)

# Rewrites the generated case files from the reference arithmetic
model-tests-cases:
	$(PYTHON) tools/gen_model_cases.py --out $(MODEL_TEST_CASES)

# Fails when the committed case files differ from what the generator writes now
model-tests-cases-check:
	rm -rf $(MODEL_TEST_BUILD)/cases
	$(PYTHON) tools/gen_model_cases.py --out $(MODEL_TEST_BUILD)/cases
	diff -r $(MODEL_TEST_CASES) $(MODEL_TEST_BUILD)/cases

$(MODEL_TEST_BUILD)/obj/%.o: model/tests/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_TEST_FLAGS) -MMD -MP -c $< -o $@

$(MODEL_TEST_BUILD)/model_tests: $(MODEL_TEST_OBJS) $(MODEL_BUILD)/libldwmodel.a
	$(MODEL_CXX) $^ -o $@

-include $(MODEL_TEST_OBJS:.o=.d)
