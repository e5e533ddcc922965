#!/bin/sh
# final layout files, in a fixed order
final=${1:-build/flow/final}
cd "$final" || exit 1
sha256sum muslin_chip.def muslin_chip_filled.def muslin_chip.v muslin_chip_filled.odb muslin_chip.gds
