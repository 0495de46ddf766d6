protocol_models_1: the message and pipeline models
==================================================

``make model MODEL_THREADS=1`` ran every run of the models on the sources of
2fe32cb (unchanged since), Rumur from Debian's package, the generated C
compiled with ``-O2 -mcx16``. Then ``make build/model/pipeline_whole.result
MODEL_SECONDS=900 MODEL_THREADS=2`` ran the pipeline model as written, which
is past the five-minute limit of ``make model``.

The passing runs::

    messages: 3358943 states, 17531330 rules fired in 170s. no error
    pipeline_lookups: 82302 states, 270163 rules fired in 25s. no error
    pipeline_writes: 487836 states, 1456031 rules fired in 134s. no error
    pipeline_positions: 667126 states, 2042810 rules fired in 196s. no error
    pipeline_whole: 1946716 states, 5900985 rules fired in 401s. no error

Each broken variant stops with its own error::

    messages_drain_issued: 5272 states, 13994 rules fired in 0s. stops as expected: bank and bucket selected under two mappings
    messages_drain_lanes: 11931 states, 34825 rules fired in 0s. stops as expected: no rule under an old mapping is cached
    pipeline_drain_issued: 7395 states, 9968 rules fired in 1s. stops as expected: no rule under an old mapping is cached
    pipeline_drain_lookups: 10010 states, 13618 rules fired in 1s. stops as expected: no rule under an old mapping is cached
    pipeline_drain_mixed: 4483 states, 7519 rules fired in 1s. stops as expected: bank and bucket selected under two mappings
    pipeline_drain_lanes: 5774 states, 7494 rules fired in 1s. stops as expected: no rule under an old mapping is cached
    pipeline_stop_holds: 85 states, 88 rules fired in 0s. stops as expected: deadlock
    pipeline_lane0_free: 12258 states, 12916 rules fired in 1s. stops as expected: lane 0 given a rule older than its own write
    pipeline_no_invalidate: 9988 states, 10479 rules fired in 1s. stops as expected: no rule read before an answered write is cached
    pipeline_wait_bound: 1719 states, 1734 rules fired in 0s. stops as expected: request waits for more grants than the interface allows

=====================  =========  ==========  ==============
Run                    States     Rules       Time (s)
=====================  =========  ==========  ==============
messages               3,358,943  17,531,330  170
pipeline_lookups       82,302     270,163     25
pipeline_writes        487,836    1,456,031   134
pipeline_positions     667,126    2,042,810   196
pipeline_whole         1,946,716  5,900,985   401 (2 threads)
=====================  =========  ==========  ==============

The state and rule counts equal those that Protocol models gave before this
run, and the times are this machine's. What the models leave out is listed in
Protocol models. The passing run with three reorder slots and one credit was
not run again.
