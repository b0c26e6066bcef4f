#include "sim.hpp"

#include <cmath>
#include <cstdio>

#include "Vldw_top.h"
#include "verilated.h"
#include "verilated_cov.h"

namespace tb {

// CLOCK SOURCE

SourceClock::SourceClock(double hertz, double offset_ppm, double drift_ppm, double drift_period_s, double phase_ps)
    : hertz_(hertz),
      offset_ppm_(offset_ppm),
      drift_ppm_(drift_ppm),
      drift_period_s_(drift_period_s),
      edge_(phase_ps) {}

double SourceClock::period_ps(double at_ps) const {
    double ppm = offset_ppm_;
    if (drift_period_s_ > 0) ppm += drift_ppm_ * std::sin(2 * M_PI * at_ps * 1e-12 / drift_period_s_);
    return 1e12 / (hertz_ * (1 + ppm * 1e-6));
}

void SourceClock::advance() {
    level_ = !level_;
    edge_ += period_ps(edge_) / 2;
}

// LOG

std::string Log::stamp() const {
    char text[32];
    std::snprintf(text, sizeof text, "%10.3f us", clock ? to_us(clock()) : 0.0);
    return text;
}

void Log::fail(const std::string& text) {
    ++failures_;
    std::printf("%s  FAIL  %s\n", stamp().c_str(), text.c_str());
    std::fflush(stdout);
}

void Log::note(const std::string& text) {
    std::printf("%s  %s\n", stamp().c_str(), text.c_str());
    std::fflush(stdout);
}

void Log::info(const std::string& text) {
    if (verbose) note(text);
}

// SIMULATOR

Sim::Sim(int argc, char** argv) : context_(std::make_unique<VerilatedContext>()) {
    context_->commandArgs(argc, argv);
    context_->randReset(0);
    top_ = std::make_unique<Vldw_top>(context_.get(), "ldw_top");
    log_.clock = [this] { return now_; };
}

Sim::~Sim() {
    tasks_.clear();
    top_->final();
}

SourceClock& Sim::add_clock(std::unique_ptr<SourceClock> clock) {
    clocks_.push_back(std::move(clock));
    return *clocks_.back();
}

void Sim::at(Time when, std::function<void()> action) {
    actions_.push(Timed{when < now_ ? now_ : when, order_++, std::move(action)});
}

void Sim::resume_at(Time when, std::coroutine_handle<> handle) {
    resumes_.push(Timed{when, order_++, [handle] { handle.resume(); }});
}

void Sim::spawn(Task<void> task) {
    tasks_.push_back(std::move(task));
    resume_at(now_, tasks_.back().handle());
}

void Sim::UntilAwaiter::await_suspend(std::coroutine_handle<> handle) {
    sim.waiters_.push_back(Waiter{this, handle});
}

void Sim::check_waiters() {
    std::vector<std::coroutine_handle<>> ready;
    for (size_t i = 0; i < waiters_.size();) {
        Waiter& waiter = waiters_[i];
        bool met = waiter.awaiter->condition();
        if (met || now_ >= waiter.awaiter->deadline) {
            waiter.awaiter->met = met;
            ready.push_back(waiter.handle);
            waiters_[i] = waiters_.back();
            waiters_.pop_back();
        } else {
            ++i;
        }
    }
    for (auto handle : ready) handle.resume();
}

bool Sim::run(Time limit) {
    for (;;) {
        bool busy = false;
        for (auto& task : tasks_) {
            if (task.done()) continue;
            busy = true;
        }
        if (!busy) break;

        Time next = never;
        for (auto& clock : clocks_) next = std::min(next, clock->next_edge());
        if (!actions_.empty()) next = std::min(next, actions_.top().when);
        if (!resumes_.empty()) next = std::min(next, resumes_.top().when);
        if (top_->eventsPending()) next = std::min(next, Time(top_->nextTimeSlot()));
        if (next > limit || next == never) {
            now_ = limit;
            return false;
        }
        now_ = next;
        context_->time(now_);

        // Inputs
        bool reference_rise = false;
        for (auto& clock : clocks_) {
            if (clock->next_edge() != now_) continue;
            clock->advance();
            if (clock->on_edge) clock->on_edge(clock->level(), now_);
            if (clock.get() == reference_ && clock->level()) reference_rise = true;
        }
        while (!actions_.empty() && actions_.top().when <= now_) {
            Timed action = actions_.top();
            actions_.pop();
            action.action();
        }

        top_->eval();

        // Observers and the scenario coroutines
        for (auto& hook : after_eval_) hook();
        if (reference_rise) check_waiters();
        while (!resumes_.empty() && resumes_.top().when <= now_) {
            Timed resume = resumes_.top();
            resumes_.pop();
            resume.action();
        }

        for (auto& task : tasks_) {
            if (!task.done() || !task.error()) continue;
            try {
                std::rethrow_exception(task.error());
            } catch (const std::exception& error) {
                log_.fail(std::string("scenario stopped: ") + error.what());
            }
            return false;
        }
    }
    return true;
}

void Sim::error_limit(int count) { context_->errorLimit(count); }

int Sim::errors() const { return context_->errorCount(); }

bool Sim::write_coverage(const std::string& path) {
#if VM_COVERAGE
    context_->coveragep()->write(path.c_str());
    return true;
#else
    (void)path;
    return false;
#endif
}

}  // namespace tb
