# chains 6 and 7 described with each other's scan_out
$1 == "chain" {
    chain = $2
}
$1 == "scan_out" && chain == 6 {
    $2 = "scan_out[7]"
}
$1 == "scan_out" && chain == 7 {
    $2 = "scan_out[6]"
}
{ print }
