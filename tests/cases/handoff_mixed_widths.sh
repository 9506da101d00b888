#!/bin/sh
# Derivative hand-off with faults: CASE_FOLDER DERIVATIVE_FOLDER NARROW_FOLDER
set -e
case_folder=$1
derivative=$(realpath "$2")
narrow=$(realpath "$3")

rm -rf "$case_folder"
mkdir -p "$case_folder"
for file in "$derivative"/*; do
  ln -s "$file" "$case_folder/"
done

# 32-unit views under the derivative's names
ln -sfn "$narrow/me_engine.lef" "$case_folder/me_engine_64.lef"
ln -sfn "$narrow/seacliff_me.gds" "$case_folder/seacliff_me_64.gds"
ln -sfn "$narrow/seacliff_me.v" "$case_folder/seacliff_me_64.v"
ln -sfn "$narrow/seacliff_me_TT.lib" "$case_folder/seacliff_me_64_TT.lib"

# Slow model under the fast corner's name
ln -sfn "$derivative/me_engine_64_SS.lib" "$case_folder/me_engine_64_FF.lib"

# Missing and empty files
rm "$case_folder/me_engine_64_TT.spef"
rm "$case_folder/seacliff_me_64_shift.sdc"
: > "$case_folder/seacliff_me_64_shift.sdc"
