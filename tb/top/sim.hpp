#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <queue>
#include <string>
#include <vector>

#include "task.hpp"

class Vldw_top;
class VerilatedContext;

namespace tb {

// Simulation time in picoseconds, the precision of the verilated model
using Time = uint64_t;
constexpr Time never = UINT64_MAX;

constexpr Time from_ns(double value) { return Time(value * 1e3 + 0.5); }
constexpr Time from_us(double value) { return Time(value * 1e6 + 0.5); }
constexpr Time from_ms(double value) { return Time(value * 1e9 + 0.5); }
inline double to_us(Time value) { return double(value) * 1e-6; }
inline double to_ms(Time value) { return double(value) * 1e-9; }

// Free-running clock source with a fixed offset and a slow sinusoidal drift
class SourceClock {
public:
    SourceClock(double hertz, double offset_ppm, double drift_ppm, double drift_period_s, double phase_ps);

    Time next_edge() const { return Time(edge_ + 0.5); }
    bool level() const { return level_; }
    double period_ps(double at_ps) const;
    double nominal_period_ps() const { return 1e12 / hertz_; }

    // Toggles at next_edge() and plans the edge after it
    void advance();

    // Called at a falling edge, holds the clock low until the given rising edge
    void pause_until(Time rise) { edge_ = double(rise); }

    std::function<void(bool level, Time at)> on_edge;

private:
    double hertz_;
    double offset_ppm_;
    double drift_ppm_;
    double drift_period_s_;
    double edge_;
    bool level_ = false;
};

// Scenario log with failure count
class Log {
public:
    void fail(const std::string& text);
    void note(const std::string& text);
    void info(const std::string& text);
    int failures() const { return failures_; }
    std::function<Time()> clock;
    bool verbose = false;

private:
    std::string stamp() const;
    int failures_ = 0;
};

class Sim {
public:
    Sim(int argc, char** argv);
    ~Sim();

    Vldw_top& top() { return *top_; }
    Time now() const { return now_; }
    Log& log() { return log_; }

    SourceClock& add_clock(std::unique_ptr<SourceClock> clock);

    // Pin changes applied before the evaluation at their time
    void at(Time when, std::function<void()> action);

    // Called after every evaluation
    void after_eval(std::function<void()> hook) { after_eval_.push_back(std::move(hook)); }

    // Waiting coroutines are checked at every rising edge of this clock
    void set_reference(SourceClock* clock) { reference_ = clock; }

    // Top-level coroutines
    void spawn(Task<void> task);

    // Runs until every spawned task is done or the limit passes. False on the limit.
    bool run(Time limit);

    // False when the model was built without coverage
    bool write_coverage(const std::string& path);

    // Assertion failures after which the model stops, and those seen so far
    void error_limit(int count);
    int errors() const;

    // AWAITABLES

    struct DelayAwaiter {
        Sim& sim;
        Time when;
        bool await_ready() const { return when <= sim.now_; }
        void await_suspend(std::coroutine_handle<> handle) { sim.resume_at(when, handle); }
        void await_resume() const {}
    };

    struct UntilAwaiter {
        Sim& sim;
        std::function<bool()> condition;
        Time deadline;
        bool met = false;
        bool await_ready() { return met = condition(); }
        void await_suspend(std::coroutine_handle<> handle);
        bool await_resume() const { return met; }
    };

    DelayAwaiter delay(Time span) { return DelayAwaiter{*this, now_ + span}; }
    DelayAwaiter until_time(Time when) { return DelayAwaiter{*this, when}; }

    // Checked at every reference edge. Resumes with false at the deadline.
    UntilAwaiter until(std::function<bool()> condition, Time timeout = never) {
        return UntilAwaiter{*this, std::move(condition), timeout == never ? never : now_ + timeout};
    }

private:
    struct Timed {
        Time when;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Timed& other) const {
            return when != other.when ? when > other.when : order > other.order;
        }
    };

    struct Waiter {
        UntilAwaiter* awaiter;
        std::coroutine_handle<> handle;
    };

    void resume_at(Time when, std::coroutine_handle<> handle);
    void check_waiters();

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vldw_top> top_;
    Time now_ = 0;
    Log log_;
    std::vector<std::unique_ptr<SourceClock>> clocks_;
    SourceClock* reference_ = nullptr;
    std::priority_queue<Timed, std::vector<Timed>, std::greater<Timed>> actions_;
    std::priority_queue<Timed, std::vector<Timed>, std::greater<Timed>> resumes_;
    uint64_t order_ = 0;
    std::vector<Waiter> waiters_;
    std::vector<std::function<void()>> after_eval_;
    std::vector<Task<void>> tasks_;
};

}  // namespace tb
