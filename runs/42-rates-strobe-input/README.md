# Rate cases with the frame strobe input

The four 252-symbol rate cases failed from the second stimulus frame on after the frame strobe moved into its I/O register (`runs/41-release-r19-partial`). We ran `rates_frame252_768_1l` on five commits side by side to find the change that did it.

| Commit | Changes since the last passing run | Result |
|---|---|---|
| 4cb1899 | none (the release flow only) | pass |
| 758a5bb | block RAM output registers | pass |
| 2a7db42 | split snapshot writer | pass |
| 14bcb17 | frame strobe input and hand-over | FAIL, symbol 2.2 on |
| efe31b4 | strobe input and block RAM output registers | FAIL, symbol 2.2 on |

The strobe input moved the testbench's ADC phase window from 4 to 12 ns after the reference edge to 2 to 10 ns (interface timing budgets, Frame strobe), and `tb/make_cases.py` moved the phases of every case it writes by 2 ns. The rate case files were written by hand before that and kept the old phases, so ADC 2 started its samples 10.5 ± 0.5 ns after the edge, outside the window. Its frame mark then fell one sample ahead of the other three in every frame (`frame_mark 2 84873` against 84874 in the log), and from symbol 2.2 on the words differed from the model by one unit in a field (bin 3 `efe2889e` against `efe2879e`). Why the differences start only in the third frame was not traced. With the phases inside the window they are gone.

`tb/make_cases.py` now writes the rate cases with the steady phases of every other case, and `scripts/measure_rates.py` reads the testbench's five-field strobe lines and adds the hand-over's two reference periods (65.104 ns) to the stated time of the first word, as the link section gives it. With the old figure the script failed all four cases on that time alone, which is how it was seen to fail.

## Results

`make rates` in the working tree of 0b4fb72 with only the case writer and the four case files changed, with a release run on the machine:

```
PASS rates_frame252_768_1l (PRBS 4 frames, 257 symbols, latency [2400], grid 0.00, 744 s)
PASS rates_frame252_768_2l (257 symbols, latency [2400], grid 0.00, 821 s)
PASS rates_frame252_816_1l (PRBS 4 frames, 257 symbols, latency [2400], grid 0.00, 722 s)
PASS rates_frame252_816_2l (257 symbols, latency [2400], grid 0.00, 830 s)
4 passed, 0 failed in 884 s
```

| Figure | Stated | 768, 1 layer | 816, 1 layer | 768, 2 layers | 816, 2 layers |
|---|---|---|---|---|---|
| Symbol rate over frame 0, /s | 53,333.333 | 53,333.333 | 53,333.333 | 53,333.333 | 53,333.333 |
| Frame period, reference cycles | 145,152 | 145,152.0000 | 145,152.0000 | 145,152.0000 | 145,152.0000 |
| Words per symbol and layer | 768 or 816 | 768 | 816 | 768 | 816 |
| Valid data symbols per layer | 250 | 250 | 250 | 250, 250 | 250, 250 |
| Bit rate per layer, Mb/s | 1,310.72 or 1,392.64 | 1,310.7200 | 1,392.6400 | 1,310.7200 | 1,392.6400 |
| Lane bit rate, Mb/s | 368.64 | 368.6400 | 368.6400 | 368.6400 | 368.6400 |
| First word after the symbol's end, ns | 26,372.613 | 26,372.613 | 26,372.613 | 26,372.612 | 26,372.613 |
| Spread of that time over 257 symbols, ps | | 0.0 | 0.0 | 0.0 | 0.0 |
| Worst word off its slot time, ps | 0 | 0.7 | 0.7 | 0.9 | 0.7 |
| Last word after the symbol's end, µs | below 56.25 | 43.018 | 44.059 | 43.018 | 44.059 |

Every word leaves 65.104 ns later than in `runs/29-rates-full-length`, which is the hand-over, and the last word stays 12.2 µs inside three symbol periods. The rates are unchanged.
