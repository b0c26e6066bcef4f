#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "ldw/core.hpp"
#include "ldw/settings.hpp"
#include "scoreboard.hpp"
#include "sim.hpp"
#include "spi.hpp"

namespace tb {

enum Register : int {
    reg_id = 0x00,
    reg_status = 0x01,
    reg_irq_status = 0x02,
    reg_irq_enable = 0x03,
    reg_control = 0x04,
    reg_commit = 0x05,
    reg_front_camera = 0x06,
    reg_rear_camera = 0x07,
    reg_display = 0x08,
    reg_display_active = 0x09,
    reg_display_total = 0x0A,
    reg_display_delay = 0x0B,
    reg_io_edges = 0x0C,
};

// IO_EDGES bits
constexpr uint32_t edges_falling(int camera) { return 1u << camera; }
constexpr uint32_t edges_disp_inverted = 1u << 2;

constexpr uint32_t id_value = 0x4C445731;
constexpr uint32_t control_reset = 0x00000300;
constexpr int settings_base[2] = {0x20, 0x40};
constexpr int result_base[2] = {0x80, 0xA0};

// STATUS bits
constexpr uint32_t status_locked = 0x3;
constexpr uint32_t status_lost(int camera) { return 1u << (2 + camera); }
constexpr uint32_t status_valid(int camera) { return 1u << (4 + camera); }
constexpr uint32_t status_busy(int camera) { return 1u << (6 + camera); }

// IRQ bits
constexpr uint32_t irq_published(int camera) { return 1u << camera; }
constexpr uint32_t irq_lost(int camera) { return 1u << (2 + camera); }

// Controller program on top of the SPI master, with the interrupt service
class Host {
public:
    Host(Sim& sim, SpiMaster& spi, Scoreboard& scoreboard);

    Task<std::vector<uint32_t>> read(int address, int count);
    Task<uint32_t> read(int address);
    Task<void> write(int address, std::vector<uint32_t> words);

    // Shadow write in one burst, read back and compared
    Task<void> write_settings(int camera, const ldw::Settings& settings);
    Task<void> commit(uint32_t mask);
    Task<ldw::ResultBlock> read_result(int camera);

    // Reads IRQ_STATUS on every IRQ_N low, clears it and checks the published blocks
    Task<void> service();
    bool stop = false;
    bool hold = false;       // leave IRQ_N alone for now
    bool serving = false;
    bool idle = false;       // waiting for IRQ_N

    long lost_events[2] = {0, 0};
    Time lost_seen[2] = {0, 0};

private:
    Sim& sim_;
    SpiMaster& spi_;
    Scoreboard& scoreboard_;
};

}  // namespace tb
