# The Liberty files of the equivalence jobs: the standard cells at the slow corner in three thresholds,
# then the macros. Sourced with lib_dir set; sets libs and macros.
libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)")
  done
done
macros="fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64"
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done
