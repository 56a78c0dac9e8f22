"""Checks of the trial top's verdict rule in flow/trial_top.py: SIGNOFF OPEN passes only with nothing open but
the pending list's 'tool:' rows, and with the locked limits judged and passed."""

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import trial_top  # noqa: E402


def report(tmp_path, verdict, open_items, lock="pass"):
    checks = {"lock": {"status": lock, "items": [{"name": "files", "status": lock}]},
              "timing": {"status": "pass", "items": [{"name": "setup/SS", "status": "pass"}]}}
    for check, item in open_items:
        checks.setdefault(check, {"status": "open", "items": []})["items"].append({"name": item, "status": "fail"})
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"verdict": verdict, "checks": checks}))
    return trial_top.only_tool_rows(path)()


def test_the_tool_row_alone_passes(tmp_path):
    assert report(tmp_path, "OPEN", [("ir", "drop/VDD")]) is None


def test_another_open_item_fails(tmp_path):
    fault = report(tmp_path, "OPEN", [("ir", "drop/VDD"), ("drc", "M9.S.1")])
    assert fault and "drc:M9.S.1" in fault


def test_lock_not_passed_fails(tmp_path):
    assert "lock" in report(tmp_path, "OPEN", [("ir", "drop/VDD")], lock="fail")


def test_fail_verdict_fails(tmp_path):
    assert report(tmp_path, "FAIL", []) == "verdict FAIL"


def test_missing_report_fails(tmp_path):
    assert "missing" in trial_top.only_tool_rows(tmp_path / "none.json")()
