# Working on pdec

## Build folder

Every target writes under `build/`, which is not committed. Make it a link to
a folder of its own on the machine's cache disk before the first build, one
folder for each checkout:

    mkdir -p /var/cache/pdec-build-NAME
    ln -sfn /var/cache/pdec-build-NAME build

A clean build starts from an empty folder. Stages are keyed on the content of
their inputs (`build/keys`), so an edit that leaves a stage's inputs as they
were does not start it again. The keys hold contents alone, not paths, so the
same build reached through the link or through its cache folder keeps its
keys, and the derived platform names no path of the build folder.

## Threads

Tools run on four threads (`NUM_CORES` in tools/tools.mk), and `make signoff`
gives the sign-off command fourteen (`SIGNOFF_CORES`), since its two runs, the
base's and the ECO rehearsal's, each follow the project's scripts alone. Keep these fixed when
comparing runs: the flow repeats byte for byte at a fixed thread count.

## Flow

`make final` takes the RTL through synthesis, floorplan, placement, clock
tree, routing, the hold ECO and the GDS merge in about five minutes.
`make place`, `make cts` and `make route` stop earlier. Ideas are judged at
placement or global route (`5_report_grt.log`), and a run is recorded in
runs/runs.csv with a record in runs/ when it decides something.

## Views

`make -j 3 views liberty-check` writes and checks the hand-off views with
one session for each mode and corner, three side by side (about ten
minutes); `make signoff` makes its scripts that way. `make harness` reads the
views as a chip would, and `make arc-trace TRACE_PORT=NAME` times one input's
setup path as the block and as the timing model see it.

## Tests and sign-off

- `make ci` is the test command that CI runs on a clean clone (`.ci/run`).
- `make signoff` runs the project's own scripts and then the whole sign-off
  command with `--record`. For the closing run, clone into an empty folder,
  link its `build/` to an empty cache folder as above and run it once.
- `signoff run signoff/pdec.toml --only CHECK --out build/signoff/NAME`
  runs single checks while working. Each run empties its `--out` folder, so
  give each its own.

Open items stand in signoff/pending, one row each, and the README says what
is closed and what is open.
