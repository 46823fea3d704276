# Band change in operation, model against twin and a fresh start

`python3 -m cambric.band_scenario` (from `model/`) on commit fadd230, 12 frames of 32 symbols, 7.6 s on one core. Four terminals at 768 bins, an interferer 18 dB above the noise on grid bins 300 to 419 (common to both bands) and one on grid bins 792 to 815 (upper edge), both always on. Frame 0 is quiet. The host's `TABLE_SWAP` names frame 6 and `BAND` is written in frame 4, so band, table and estimates change together at frame 6. "fresh" is the fixed-point model started at 816 bins from power-up on the samples from frame 6 on. Loss is the twin's SINR minus the model's. Rows `f.s` cover 6 data symbols from symbol s of frame f.

```
frame bins   common     twin    fresh    loss     edge     twin    fresh    loss  result
----------------------------------------------------------------------------------------
    1  768    27.50    27.50        -    0.00        -        -        -       -  ok
    2  768    27.55    27.56        -    0.01        -        -        -       -  ok
    3  768    27.52    27.52        -    0.00        -        -        -       -  ok
    4  768    27.50    27.50        -    0.00        -        -        -       -  ok
    5  768    27.55    27.55        -    0.00        -        -        -       -  ok
    6  816    27.41    27.42    19.59    0.00    27.24    27.24    27.24    0.00  ok
    7  816    27.45    27.45    22.64    0.00    31.64    31.64    31.64    0.00  ok
    8  816    27.57    27.58    24.83    0.00    31.56    31.56    31.56    0.00  ok
    9  816    27.46    27.47    25.86    0.00    31.62    31.63    31.62    0.01  ok
   10  816    27.40    27.40    26.64    0.00    31.85    31.85    31.85    0.00  ok
   11  816    27.41    27.41    27.11    0.00    32.01    32.01    32.01    0.01  ok
  5.2  768    27.39    27.39        -   -0.00        -        -        -       -  ok
  5.8  768    27.56    27.56        -    0.00        -        -        -       -  ok
 5.14  768    27.53    27.54        -    0.00        -        -        -       -  ok
 5.20  768    27.55    27.55        -    0.00        -        -        -       -  ok
 5.26  768    27.74    27.74        -    0.00        -        -        -       -  ok
  6.2  816    27.08    27.08    17.36    0.00    21.66    21.66    21.66    0.00  ok
  6.8  816    27.48    27.49    19.62    0.01    31.50    31.50    31.50    0.00  ok
 6.14  816    27.54    27.54    20.22    0.00    32.08    32.09    32.08    0.01  ok
 6.20  816    27.54    27.55    20.50    0.01    32.02    32.01    32.02   -0.01  ok
 6.26  816    27.44    27.45    21.43    0.01    31.56    31.56    31.56   -0.00  ok
----------------------------------------------------------------------------------------
12 frames of 32 symbols, change at frame 6, 2 valid pilot symbols with zero edge words, 7.6 s, all within 0.5 dB
```

| Bins | Before the change (frames 1 to 5) | Frame 6, symbols 2 to 7 | Frame 6, symbols 8 to 13 | Frame 11 |
|---|---|---|---|---|
| common, model | 27.50 to 27.55 dB | 27.08 dB | 27.48 dB | 27.41 dB |
| common, fresh start | – | 17.36 dB | 19.62 dB | 27.11 dB |
| edge, model and fresh start | – | 21.66 dB | 31.50 dB | 32.01 dB |
| worst loss against the twin | 0.01 dB | 0.00 dB | 0.01 dB | 0.01 dB |

What it decided:

- The model meets the 0.5 dB bar on both bin groups through the change, with at most 0.01 dB of loss.
- The common bins keep their learned covariance, and their first six data symbols after the change (27.08 dB) are within the spread of the same symbols in earlier frames (27.39 dB in frame 5). A receiver started fresh at 816 bins is 10 dB lower in those symbols and needs six frames to come within 0.5 dB.
- The edge bins start from an empty covariance and compute bit for bit as after a fresh start, so the fresh column equals the model's. They reach 31.5 dB from symbol 8 of the changed frame and 31.6 to 32.0 dB in later frames. Their two pilot symbols in frame 6 carry zero words, as the specification requires.

The same commit passed `python3 -m pytest tests/model` (270 tests) and `python3 scripts/run_scenarios.py` in its short (11.7 s) and full (41.9 s) runs, every scenario within 0.5 dB (strong 0.29 and 0.38 dB, all others 0.10 dB or less). Not run: the band change on the RTL, which has no case yet, and any change from 816 back to 768 bins in this scenario (the unit tests cover it in 8-symbol frames). The scenario is not in `make scenarios`, whose script runs only the fixed-band list.
