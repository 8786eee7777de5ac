# Hand-off views

Generated files: `make views-commit` (flow/views.mk) copies them here from `build/views/base` and
`build/views/guard`, which `make views` writes from each revision's routed database
(doc/integration.rst, Views). Do not edit them by hand; build and copy them again.

| File | Contents |
|---|---|
| `saintes_acq.lef` | abstract: pins on their edges, supplies on the TopMetal1 straps, obstructions on Metal1 to Metal5 |
| `saintes_acq_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` | timing models of the functional mode, each written in a session with only its own corner loaded |
| `saintes_acq_func.sdc`, `saintes_acq_shift.sdc` | the block's constraints of each mode, values resolved and nothing sourced |

`base/` holds the base revision's views and `guard/` the guard revision's, both from run r19 (runs/r19_release.rst): the base from commit `e592dd4`, the guard from commit `1303973`. The sign-off's `rebuilt`
check compares each of them with the one just built (`[[rebuilt]]` in `signoff/saintes_acq.toml` and
`signoff/saintes_acq_eco.toml`). The GDS, the netlists and the SPEF of each corner are not committed;
`make views` writes them to `build/views/REVISION`.
