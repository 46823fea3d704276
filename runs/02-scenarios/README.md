# Model scenarios against the floating-point twin

`python3 scripts/run_scenarios.py` (`make scenarios`): every scenario at both bands, 6 frames of 32 symbols, on the model of commit 30c9cc8. Loss is the fixed-point model's output SINR below the floating-point twin's, measured against the transmitted symbols over valid data symbols after the first frame. The bar is 0.5 dB. The short run of the test command (4 frames of 8 symbols) passes every scenario; this full run misses one.

```
scenario   bins layer    fixed    float    loss symbols     floor  result
-------------------------------------------------------------------------
clean       768     1    30.21    30.22    0.01  115200    0/0     ok
clean       816     1    32.22    32.22    0.01  122400    0/0     ok
neighbor    768     1    28.21    28.21    0.00  115200    0/0     ok
neighbor    816     1    27.61    27.62    0.00  122400    0/0     ok
bursty      768     1    24.35    24.35    0.00  115200    0/0     ok
bursty      816     1    24.72    24.72    0.00  122400    0/0     ok
strong      768     1    25.97    26.34    0.38  115200 145070/144882  ok
strong      816     1    30.31    30.86    0.55  122400 154133/153941  MISS
two_layer   768     1    23.64    23.64    0.00  115200    0/0     ok
two_layer   768     2    25.01    25.01    0.00  115200    0/0     ok
two_layer   816     1    23.28    23.28    0.01  122400    0/0     ok
two_layer   816     2    24.46    24.47    0.01  122400    0/0     ok
mixed       768     1    36.41    36.46    0.05   93600    0/0     ok
mixed       816     1    38.86    38.95    0.10  100800    0/0     ok
offset      768     1    27.99    27.99    0.00  115200    0/0     ok
offset      816     1    25.99    26.00    0.00  122400    0/0     ok
handover    768     1    26.83    26.83    0.00  115200    0/0     ok
handover    816     1    26.92    26.92    0.00  122400    0/0     ok
-------------------------------------------------------------------------
```

| Scenario | Worst loss | Result |
|---|---|---|
| strong interferer, 816 bins | 0.55 dB | miss |
| strong interferer, 768 bins | 0.38 dB | met |
| every other scenario and band | 0.10 dB or less | met |

What it decided:

- The strong interferer (52 dB above the noise per sample, 16 dB above the terminal) puts pivots under the floor about as often as there are measured bin symbols (154,133 against 122,400 at 816 bins), and the loss grows with run length as the covariance converges and the twin's SINR rises (0.18 dB in the short run, 0.55 dB here at 816 bins). An earlier isolation of the stages on the short run put 0.36 to 0.38 dB of the loss in the combiner's saturation of whitened values at ±256, and at most 0.15 dB in the covariance and factor precision. The FFT's share was removed by its guard bits before this run.
- The miss stays in the known issues. The next attempt is a wider whitened format in the combiner, model and RTL together.

## Whitened format of the third combiner (2026-12-20)

The loss above was first put down to saturation of the whitened values at ±256. Runs of the strong and mixed scenarios with copies of the model that changed only the combiner's format showed otherwise: widening the range alone changed nothing, and fewer fractional bits made the strong interferer worse. The loss is the rounding of the fed-back elements, multiplied by `|L_ij| / L_ii`, and the high-SINR scenario needs the range. Full-length runs (6 frames of 32 symbols), loss at 768 / 816 bins:

| Fractional bits | Bits | Row shift `k_i` | strong | mixed | clean |
|---|---|---|---|---|---|
| 8 (before) | 17 | 25 − e | 0.38 / 0.55 | 0.05 / 0.10 | 0.01 / 0.01 |
| 8 | 25 | 25 − e | 0.38 / 0.55 | | |
| 6 | 17 | 25 − e | 2.47 / 3.97 | | 0.01 / 0.01 |
| 7 | 17 | 25 − e | 0.88 / 1.49 | 0.05 / 0.10 | 0.01 / 0.01 |
| 9 | 17 | 25 − e | 0.23 / 0.22 | 0.17 / 0.48 | 0.01 / 0.01 |
| 10 | 17 | 25 − e | 0.19 / 0.13 | 6.91 / 16.10 | 0.82 / 0.01 |
| 9 | 18 | 26 − e | 0.29 / 0.38 | 0.05 / 0.10 | 0.01 / 0.01 |

We took 9 fractional bits in 18 bits with the row value kept at `e − 1` fractional bits (last row), so the range stays ±256 and the multipliers keep 18-bit ports. The full scenario set on commit 3ae4fee (`python3 scripts/run_scenarios.py`, 107.6 s) now meets the bar everywhere:

```
strong      768     1    26.05    26.34    0.29  115200 145070/144882  ok
strong      816     1    30.48    30.86    0.38  122400 154133/153941  ok
mixed       768     1    36.41    36.46    0.05   93600    0/0     ok
mixed       816     1    38.86    38.95    0.10  100800    0/0     ok
6 frames of 32 symbols, 107.6 s, all within 0.5 dB
```

Every other scenario and band is within 0.01 dB. The model copies of the exploration were not kept.
