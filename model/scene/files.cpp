#include <cstdio>
#include <memory>

#include "scene.hpp"

namespace scene {

void append_raw(std::FILE* file, const Image& image) {
    if (image.size() != size_t(kWidth) * kHeight) throw Error("append_raw: wrong image size");
    std::vector<unsigned char> bytes(image.size() * 2);
    for (size_t i = 0; i < image.size(); ++i) {
        bytes[2 * i] = uint8_t(image[i] & 0xff);
        bytes[2 * i + 1] = uint8_t(image[i] >> 8);
    }
    if (std::fwrite(bytes.data(), 1, bytes.size(), file) != bytes.size()) throw Error("append_raw: write failed");
}

void write_raw(const std::string& path, const std::vector<Image>& frames) {
    std::unique_ptr<std::FILE, int (*)(std::FILE*)> file(std::fopen(path.c_str(), "wb"), std::fclose);
    if (!file) throw Error("cannot write " + path);
    for (const Image& image : frames) append_raw(file.get(), image);
}

std::vector<Image> read_raw(const std::string& path) {
    std::unique_ptr<std::FILE, int (*)(std::FILE*)> file(std::fopen(path.c_str(), "rb"), std::fclose);
    if (!file) throw Error("cannot read " + path);
    std::vector<Image> frames;
    std::vector<unsigned char> bytes(size_t(kWidth) * kHeight * 2);
    for (;;) {
        size_t got = std::fread(bytes.data(), 1, bytes.size(), file.get());
        if (got == 0) break;
        if (got != bytes.size()) throw Error(path + ": file ends inside a frame");
        Image image(size_t(kWidth) * kHeight);
        for (size_t i = 0; i < image.size(); ++i) image[i] = uint16_t(bytes[2 * i] | (bytes[2 * i + 1] << 8));
        frames.push_back(std::move(image));
    }
    return frames;
}

}  // namespace scene
