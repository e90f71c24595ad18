# chain 5 described one flop shorter than built
$0 == "chain 5" {
    inside = 1
}
inside && $1 == "length" {
    $2 = $2 - 1
}
inside && $1 == "flop" {
    if (held != "")
        print held
    held = $0
    next
}
inside && $0 == "end" {
    inside = 0
    held = ""
}
{ print }
