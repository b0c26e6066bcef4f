#include "host.hpp"

#include <cstdio>

#include "Vldw_top.h"

namespace tb {

Host::Host(Sim& sim, SpiMaster& spi, Scoreboard& scoreboard) : sim_(sim), spi_(spi), scoreboard_(scoreboard) {}

Task<std::vector<uint32_t>> Host::read(int address, int count) {
    std::vector<uint8_t> mosi(size_t(3 + 4 * count), 0);
    mosi[0] = 0x03;
    mosi[1] = uint8_t(address);
    std::vector<uint8_t> miso = co_await spi_.transfer(mosi);

    if (miso[0] != 0 || miso[1] != 0 || miso[2] != 0) {
        char text[96];
        std::snprintf(text, sizeof text, "SPI: MISO not low in the command, address or turnaround byte of a read of 0x%02x",
                      address);
        sim_.log().fail(text);
    }
    std::vector<uint32_t> words(static_cast<size_t>(count));
    for (int i = 0; i < count; ++i) {
        const uint8_t* bytes = &miso[size_t(3 + 4 * i)];
        words[size_t(i)] = uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
    }
    co_return words;
}

Task<uint32_t> Host::read(int address) {
    std::vector<uint32_t> words = co_await read(address, 1);
    co_return words[0];
}

Task<void> Host::write(int address, std::vector<uint32_t> words) {
    std::vector<uint8_t> mosi{0x02, uint8_t(address)};
    for (uint32_t word : words) {
        for (int shift = 24; shift >= 0; shift -= 8) mosi.push_back(uint8_t(word >> shift));
    }
    std::vector<uint8_t> miso = co_await spi_.transfer(mosi);
    for (uint8_t byte : miso) {
        if (byte == 0) continue;
        sim_.log().fail("SPI: MISO not low during a write burst");
        break;
    }
}

Task<void> Host::write_settings(int camera, const ldw::Settings& settings) {
    ldw::SettingsWords words = ldw::settings_to_words(settings);
    co_await write(settings_base[camera], std::vector<uint32_t>(words.begin(), words.end()));
    scoreboard_.shadow_written(camera, settings);

    std::vector<uint32_t> back = co_await read(settings_base[camera], ldw::settings_word_count);
    for (int i = 0; i < ldw::settings_word_count; ++i) {
        if (back[size_t(i)] == words[size_t(i)]) continue;
        char text[128];
        std::snprintf(text, sizeof text, "settings word 0x%02x reads %s, written %s", settings_base[camera] + i,
                      hex(back[size_t(i)]).c_str(), hex(words[size_t(i)]).c_str());
        sim_.log().fail(text);
    }
}

Task<void> Host::commit(uint32_t mask) { co_await write(reg_commit, {mask}); }

Task<ldw::ResultBlock> Host::read_result(int camera) {
    std::vector<uint32_t> words = co_await read(result_base[camera], ldw::result_word_count);
    ldw::ResultBlock block{};
    for (int i = 0; i < ldw::result_word_count; ++i) block[size_t(i)] = words[size_t(i)];
    co_return block;
}

Task<void> Host::service() {
    Vldw_top& top = sim_.top();
    serving = true;
    while (!stop) {
        idle = true;
        bool low = co_await sim_.until([&] { return stop || (!hold && top.irq_n == 0); });
        idle = false;
        if (stop || !low) break;

        uint32_t status = co_await read(reg_irq_status);
        Time seen = spi_.last_select();
        sim_.log().info("IRQ_STATUS " + hex(status));
        if ((status & 0xF) == 0) {
            // IRQ_N low with nothing to clear: wait for the next host edge and look again
            if (top.irq_n == 0) {
                co_await sim_.delay(from_us(1));
                if (top.irq_n == 0 && (co_await read(reg_irq_status) & 0xF) == 0)
                    sim_.log().fail("IRQ_N is low while IRQ_STATUS reads 0");
            }
            continue;
        }
        co_await write(reg_irq_status, {status & 0xF});

        for (int camera = 0; camera < 2; ++camera) {
            if (!(status & irq_lost(camera))) continue;
            ++lost_events[camera];
            lost_seen[camera] = seen;
        }
        for (int camera = 0; camera < 2; ++camera) {
            if (!(status & irq_published(camera))) continue;
            ldw::ResultBlock block = co_await read_result(camera);
            scoreboard_.result_read(camera, block, spi_.last_select(), seen);
        }
    }
    serving = false;
}

}  // namespace tb
