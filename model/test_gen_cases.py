# ============================================================================
# test_gen_cases.py : committed testbench cases match the model
# ============================================================================

import gen_cases


def test_committed_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.compare(gen_cases.CASES, tmp_path) == []


# The allowance was 450,000 bytes until the top, windows and rebuild runs
# added 38,575 bytes. Those runs need the commands and messages that they
# have, and the existing runs were kept as they were. It was raised from
# 500,000 bytes for the held run, whose slots under upd_ready low and reset
# trials add about 44,000 bytes. The pipeline run, with its resets and clears
# on each stage of a window's close, added 33,926 bytes and a limit of 590,000.
def test_cases_stay_small():
    total = sum(p.stat().st_size for p in gen_cases.CASES.rglob("*.hex"))
    assert total < 590_000
