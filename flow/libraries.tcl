# SLOW CORNER LIBERTY
source $platform_dir/liberty_suppressions.tcl
foreach tag $vt_tags {
  set vt [string map {L LVT R RVT SL SLVT} $tag]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
