# Release 1.0 repeated on a second machine

`make -j8 release` was run again from a clean checkout of db3ec8a, whose RTL, flow and constraints are those of e94516a (release run 22, `runs/48-release-r22`), on a second machine of the same kind with an empty `build/`. Its logs are not kept in the repository, and the figures below are those read from the run's summary and nextpnr logs at the time.

Every seed that finished gave exactly the figures of run 22, as nextpnr is deterministic for one netlist and seed:

| Image | Seed | Run 22 | Second machine |
|---|---|---|---|
| shipping | 1 | met, 129.77 MHz, routed in 1,044 s | met, 129.77 MHz, routed in 1,999 s over the same 425,329 iterations |
| shipping | 3, 4 | met, 142.19 and 129.42 MHz | met, same figures |
| upgrade | 1 (committed) | met, 133.58 MHz, routed in 7,383 s | met, 133.58 MHz, finished about two minutes inside the four-hour limit |
| upgrade | 2 | missed, datapath 117.52 MHz, capture 3 173.43 MHz | the same miss |
| upgrade | 3 | missed, routed in 8,296 s | ended by the four-hour limit after about 12,550 s of routing, 12,768 arcs left |
| upgrade | 4 | met, 127.53 MHz, routed in 8,915 s | ended by the four-hour limit after about 12,550 s of routing, 6,683 arcs left |

Routing ran about 1.9 times slower on the second machine over the same iteration counts. The seed summary gave

```
upgrade: FAIL (committed seed 1 met; seeds met: 1; 4 of 4 seeds reported)
```

and `make release` exited 1, while `make flash` passed.

## What it decided

The release 1.0 verdict depends on the build machine's speed, because the flow's wall-clock limits end seeds that a faster machine routes. The upgrade met the release rule on the machine of run 22 only. Routing time therefore has to be brought down well inside the limits, and each seed's routing iterations recorded beside its time, so that a slower machine can be told apart from a harder netlist (README, known issue 2).
