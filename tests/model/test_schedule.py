"""Round sequencer model tests"""

import subprocess
import sys
from pathlib import Path

from model import schedule, smt

ROOT = Path(__file__).resolve().parents[2]


def test_single_context_period():
    print("schedule: one context alone takes 377 cycles with two lanes")
    engine = schedule.Engine(2, "partial-first")
    jobs = [schedule.Job(0) for _ in range(3)]
    engine.add_jobs(0, jobs)
    engine.run()
    assert [(job.start, job.done) for job in jobs] == [(0, 376), (377, 753), (754, 1130)]


def test_two_lanes_meet_goal():
    print("schedule: LANES = 2, every case within the goal")
    figures = schedule.figures(2, "partial-first")
    for case, value in figures.items():
        print(f"schedule: {case} {value:.2f} cycles per compression")
    assert max(figures.values()) <= schedule.GOAL


def test_lockstep_misses_goal():
    print("schedule: lockstep sharing misses the goal from a synchronized start")
    assert schedule.synchronized(2, "lockstep")["window"] > schedule.GOAL


def test_costs_match_walk():
    print("schedule: update costs equal the walk's compressions")
    keys = schedule.equal_work_keys(8, seed=3)
    costs = schedule.batch_costs(keys)
    rows = [[0] * 8 for _ in range(smt.DEPTH)]
    beats = []
    for index in range(8):
        for context in range(smt.CONTEXTS):
            beats += smt.update_beats(keys[context][index], [1] * 8)
    walk = smt.run(beats + [smt.flush_beat()], rows)
    for context in range(smt.CONTEXTS):
        updates, tail = costs[context]
        merges = {0: 2, 2: 1}.get(context, 0)
        assert len(walk.compressions[context]) == sum(updates) + tail + merges


def test_command_fails_over_goal():
    print("schedule: the command exits 1 when LANES = 2 is over the goal")
    command = [sys.executable, str(ROOT / "model" / "schedule.py"), "--lanes", "2",
               "--policy", "partial-first"]
    passing = subprocess.run(command, capture_output=True, text=True)
    print(passing.stdout)
    assert passing.returncode == 0
    failing = subprocess.run(command + ["--goal", "90"], capture_output=True, text=True)
    print(failing.stdout)
    assert failing.returncode == 1
