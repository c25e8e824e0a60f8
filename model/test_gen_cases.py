# ============================================================================
# test_gen_cases.py : committed testbench cases match the model
# ============================================================================

import gen_cases


def test_committed_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.compare(gen_cases.CASES, tmp_path) == []


def test_cases_stay_small():
    total = sum(p.stat().st_size for p in gen_cases.CASES.rglob("*.hex"))
    assert total < 450_000
