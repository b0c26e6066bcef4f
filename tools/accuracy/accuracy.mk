# ACCURACY RUN

# The run links the scene renderer library of model/scene
ifndef SCENE_DIR
include model/scene/scene.mk
endif

ACCURACY_BUILD := $(BUILD)/accuracy
ACCURACY_SCENES ?= tests/cases/scenes
ACCURACY_SECOND_SCENES ?= tests/cases/scenes_second
ACCURACY_THIRD_SCENES ?= tests/cases/scenes_third
ACCURACY_FOURTH_SCENES ?= tests/cases/scenes_fourth
ACCURACY_THREADS ?= 6
ACCURACY_TIMEOUT ?= 3600
ACCURACY_SETTINGS ?=
ACCURACY_ROADS := straight,curved,dashed,worn,shadowed
# The stripe test applies to every point, with a reach of 0.225 m for paint up to 0.20 m wide
ACCURACY_STRIPE = --stripe-all --stripe-width 0.225
# A lane refined within 0.25 m of the camera's foot is trusted only in a slot that held trust
ACCURACY_FOOT = --foot-radius 4
ACCURACY_OPTIONS = --cells-in-view --judge $(ACCURACY_ROADS) --stray-bar 0.005 $(ACCURACY_STRIPE) $(ACCURACY_FOOT) \
                   $(if $(ACCURACY_SETTINGS),--settings $(ACCURACY_SETTINGS)) --commit "$(ACCURACY_COMMIT)"
ACCURACY_OBJS := $(ACCURACY_BUILD)/obj/accuracy.o
ACCURACY_FLAGS := -std=c++17 -O2 -Wall -Wextra -I$(MODEL_INC) -Imodel/scene
ACCURACY_COMMIT = $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git status --porcelain 2>/dev/null | grep -q . && echo +changes)

.PHONY: accuracy accuracy-second accuracy-third accuracy-fourth accuracy-smoke accuracy-causes accuracy-stray-sources

$(ACCURACY_BUILD)/obj/accuracy.o: tools/accuracy/accuracy.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(ACCURACY_FLAGS) -MMD -MP -c $< -o $@

# The model is linked with its bound checks, so the run also checks the stated widths on road scenes
$(ACCURACY_BUILD)/accuracy: $(ACCURACY_OBJS) $(SCENE_BUILD)/scene/libscene.a $(MODEL_BUILD)/debug/libldwmodel.a
	$(MODEL_CXX) $^ -pthread -o $@

$(ACCURACY_BUILD)/obj/stray_sources.o: tools/accuracy/stray_sources.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(ACCURACY_FLAGS) -MMD -MP -c $< -o $@

$(ACCURACY_BUILD)/stray_sources: $(ACCURACY_BUILD)/obj/stray_sources.o $(SCENE_BUILD)/scene/libscene.a $(MODEL_BUILD)/debug/libldwmodel.a
	$(MODEL_CXX) $^ -o $@

# Every road sequence, both cameras, outside CI
accuracy: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/full
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/full

# The second set, written after the candidate limit, the CELL_SHIFT rule and the trust rule were fixed
accuracy-second: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/second
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_SECOND_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/second

# Third set with wet roads at day, dusk and night, which are reported by road and not judged
accuracy-third: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/third
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_THIRD_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/third

# Fourth set, written before the wet-road change of the model to judge it. It is run
# once with each model and nothing is tuned on it.
accuracy-fourth: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/fourth
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_FOURTH_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/fourth

# Both sets again with per-lane features, then the causes of trusted stray lanes and wet misses.
# Each frame is rendered once more for every streak, puddle, shadow or truck feature of its road.
accuracy-causes: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/causes/full $(ACCURACY_BUILD)/causes/second \
	  $(ACCURACY_BUILD)/causes/full-features $(ACCURACY_BUILD)/causes/second-features
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/causes/full --diagnose $(ACCURACY_BUILD)/causes/full-features
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/accuracy --cases $(ACCURACY_SECOND_SCENES) --threads $(ACCURACY_THREADS) \
	  $(ACCURACY_OPTIONS) --out $(ACCURACY_BUILD)/causes/second --diagnose $(ACCURACY_BUILD)/causes/second-features
	python3 tools/accuracy/causes.py \
	  --set first $(ACCURACY_BUILD)/causes/full $(ACCURACY_BUILD)/causes/full-features \
	  --set second $(ACCURACY_BUILD)/causes/second $(ACCURACY_BUILD)/causes/second-features \
	  > $(ACCURACY_BUILD)/causes/causes.md
	@head -n 16 $(ACCURACY_BUILD)/causes/causes.md

# Trusted stray lanes of one camera sequence at the accuracy settings, with the image feature
# under each lane's fit points and voters, then the sequence again with one feature left out
ACCURACY_STRAY_SCENE ?= $(ACCURACY_THIRD_SCENES)/wet_night_traffic.txt
ACCURACY_STRAY_CAMERA ?= rear
accuracy-stray-sources: $(ACCURACY_BUILD)/stray_sources
	@mkdir -p $(ACCURACY_BUILD)/strays
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/stray_sources --scene $(ACCURACY_STRAY_SCENE) \
	  --camera $(ACCURACY_STRAY_CAMERA) $(ACCURACY_FOOT) > $(ACCURACY_BUILD)/strays/trace.txt
	timeout $(ACCURACY_TIMEOUT) $(ACCURACY_BUILD)/stray_sources --scene $(ACCURACY_STRAY_SCENE) \
	  --camera $(ACCURACY_STRAY_CAMERA) $(ACCURACY_FOOT) --counterfactual > $(ACCURACY_BUILD)/strays/counterfactual.txt
	@grep -c '^stray' $(ACCURACY_BUILD)/strays/trace.txt
	@cat $(ACCURACY_BUILD)/strays/counterfactual.txt

# Frames 0 to 15 of one front sequence, 45 visible marking frames. With FIT_PASSES
# at 0 only 29 of them pass, so the bar catches a fit that does nothing.
accuracy-smoke: $(ACCURACY_BUILD)/accuracy
	@mkdir -p $(ACCURACY_BUILD)/smoke
	timeout 300 $(ACCURACY_BUILD)/accuracy --scene $(ACCURACY_SCENES)/dashed_motorway.txt --camera front --frames 16 \
	  $(ACCURACY_OPTIONS) --bar 0.90 --min-marking-frames 40 --out $(ACCURACY_BUILD)/smoke

-include $(ACCURACY_OBJS:.o=.d) $(ACCURACY_BUILD)/obj/stray_sources.d
