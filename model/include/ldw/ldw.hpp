#pragma once

#include "ldw/core.hpp"
#include "ldw/detector.hpp"
#include "ldw/display.hpp"
#include "ldw/fifo.hpp"
#include "ldw/fitter.hpp"
#include "ldw/gradient.hpp"
#include "ldw/lane.hpp"
#include "ldw/peaks.hpp"
#include "ldw/projection.hpp"
#include "ldw/settings.hpp"
#include "ldw/tables.hpp"
#include "ldw/vote.hpp"
