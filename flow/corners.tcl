# SLOW AND FAST CORNER LIBERTY
# The platform's WC and BC lists. The macro has a typical view only, and it stands in at both.
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach tag $vt_tags {
    set vt [string map {L LVT R RVT SL SLVT} $tag]
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$file
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}
