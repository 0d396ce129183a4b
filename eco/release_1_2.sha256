d4fe01ee109ad4c35a781e8647b626b6c45082c3a043cc4029415b7a587da306  build/svc/final/svc.odb
