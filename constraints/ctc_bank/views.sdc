# Bank constraints for its timing views: the flow's, without input drivers

set views_without_drivers 1
source [file join [file dirname [info script]] flow.sdc]
