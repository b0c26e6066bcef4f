# BIT-EXACT MODEL

MODEL_INC := model/include
MODEL_SRCS := $(filter-out model/src/ldw_model.cpp model/src/model_smoke.cpp,$(wildcard model/src/*.cpp))
MODEL_BUILD := $(BUILD)/model

MODEL_CXX ?= g++
MODEL_TABLES ?= $(CURDIR)/rtl/tables
MODEL_FLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INC) -DLDW_TABLES_DIR='"$(MODEL_TABLES)"'

# Release objects drop the bound checks, the debug flavour keeps them
MODEL_RELEASE_FLAGS := $(MODEL_FLAGS) -DNDEBUG
MODEL_DEBUG_FLAGS := $(MODEL_FLAGS) -g

MODEL_RELEASE_OBJS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SRCS))
MODEL_DEBUG_OBJS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/debug/obj/%.o,$(MODEL_SRCS))

.PHONY: model-build model-debug model-smoke model-flags

model-build: $(MODEL_BUILD)/libldwmodel.a $(MODEL_BUILD)/ldw_model

model-debug: $(MODEL_BUILD)/debug/libldwmodel.a $(MODEL_BUILD)/debug/ldw_model $(MODEL_BUILD)/debug/model_smoke

model-smoke: $(MODEL_BUILD)/debug/model_smoke $(MODEL_BUILD)/debug/ldw_model
	$(MODEL_BUILD)/debug/model_smoke --cli $(MODEL_BUILD)/debug/ldw_model --work $(MODEL_BUILD)/smoke

# Flag stamps, rewritten only when the flags change
model-flags:
	@mkdir -p $(MODEL_BUILD)/debug
	@echo '$(MODEL_RELEASE_FLAGS)' | cmp -s - $(MODEL_BUILD)/flags || echo '$(MODEL_RELEASE_FLAGS)' > $(MODEL_BUILD)/flags
	@echo '$(MODEL_DEBUG_FLAGS)' | cmp -s - $(MODEL_BUILD)/debug/flags || echo '$(MODEL_DEBUG_FLAGS)' > $(MODEL_BUILD)/debug/flags

$(MODEL_BUILD)/flags $(MODEL_BUILD)/debug/flags: model-flags ;

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_BUILD)/flags
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_RELEASE_FLAGS) -MMD -MP -c $< -o $@

$(MODEL_BUILD)/debug/obj/%.o: model/src/%.cpp $(MODEL_BUILD)/debug/flags
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_DEBUG_FLAGS) -MMD -MP -c $< -o $@

$(MODEL_BUILD)/libldwmodel.a: $(MODEL_RELEASE_OBJS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/debug/libldwmodel.a: $(MODEL_DEBUG_OBJS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/ldw_model: $(MODEL_BUILD)/obj/ldw_model.o $(MODEL_BUILD)/libldwmodel.a
	$(MODEL_CXX) $^ -o $@

$(MODEL_BUILD)/debug/ldw_model: $(MODEL_BUILD)/debug/obj/ldw_model.o $(MODEL_BUILD)/debug/libldwmodel.a
	$(MODEL_CXX) $^ -o $@

$(MODEL_BUILD)/debug/model_smoke: $(MODEL_BUILD)/debug/obj/model_smoke.o $(MODEL_BUILD)/debug/libldwmodel.a
	$(MODEL_CXX) $^ -o $@

-include $(MODEL_RELEASE_OBJS:.o=.d) $(MODEL_DEBUG_OBJS:.o=.d)
-include $(MODEL_BUILD)/obj/ldw_model.d $(MODEL_BUILD)/debug/obj/ldw_model.d $(MODEL_BUILD)/debug/obj/model_smoke.d
