# SCENE RENDERER

SCENE_DIR := model/scene
SCENE_INC := $(SCENE_DIR)
SCENE_SRCS := $(SCENE_DIR)/camera.cpp $(SCENE_DIR)/sequence.cpp $(SCENE_DIR)/render.cpp \
              $(SCENE_DIR)/density.cpp $(SCENE_DIR)/files.cpp
SCENE_BUILD ?= $(if $(BUILD),$(BUILD),build)
SCENE_CXX ?= g++
SCENE_FLAGS := -std=c++17 -O2 -Wall -Wextra -I$(SCENE_INC)
SCENE_CASES ?= tests/cases/scenes
SCENE_SECOND_CASES ?= tests/cases/scenes_second
SCENE_THIRD_CASES ?= tests/cases/scenes_third
SCENE_FOURTH_CASES ?= tests/cases/scenes_fourth

SCENE_OBJS := $(patsubst $(SCENE_DIR)/%.cpp,$(SCENE_BUILD)/scene/obj/%.o,$(SCENE_SRCS))

.PHONY: scene-build scene-test scene-frames

scene-build: $(SCENE_BUILD)/ldw_render $(SCENE_BUILD)/scene_test

scene-test: $(SCENE_BUILD)/scene_test
	$(SCENE_BUILD)/scene_test --cases $(SCENE_CASES) --second $(SCENE_SECOND_CASES) --third $(SCENE_THIRD_CASES) \
	  --fourth $(SCENE_FOURTH_CASES)

# Every case for the accuracy run, 1.8 MB a frame and about 4 GB in all
scene-frames: $(SCENE_BUILD)/ldw_render
	@mkdir -p $(SCENE_BUILD)/scene/frames
	for file in $(SCENE_CASES)/*.txt; do $(SCENE_BUILD)/ldw_render $$file -o $(SCENE_BUILD)/scene/frames || exit 1; done

$(SCENE_BUILD)/scene/obj/%.o: $(SCENE_DIR)/%.cpp
	@mkdir -p $(@D)
	$(SCENE_CXX) $(SCENE_FLAGS) -MMD -MP -c $< -o $@

$(SCENE_BUILD)/scene/libscene.a: $(SCENE_OBJS)
	rm -f $@
	ar rcs $@ $^

$(SCENE_BUILD)/ldw_render: $(SCENE_BUILD)/scene/obj/ldw_render.o $(SCENE_BUILD)/scene/libscene.a
	$(SCENE_CXX) $^ -o $@

$(SCENE_BUILD)/scene_test: $(SCENE_BUILD)/scene/obj/scene_test.o $(SCENE_BUILD)/scene/libscene.a
	$(SCENE_CXX) $^ -o $@

-include $(SCENE_OBJS:.o=.d) $(SCENE_BUILD)/scene/obj/ldw_render.d $(SCENE_BUILD)/scene/obj/scene_test.d
